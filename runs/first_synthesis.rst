First synthesis
===============

The first synthesis of each level counted its cells before the operand queue
depth was set. The counts came from Yosys's ``stat`` on the mapped netlists
(``synth_stat.txt``), SRAM macros included.

================ ================= ====================== ==============
Level            First synthesis   Committed script,      Estimate
                 (OPQ_DEPTH 16)    OPQ_DEPTH 20
================ ================= ====================== ==============
mme_bank         8,532             13,383                 19,000
mme_seq          15,873            27,540                 19,000
mme_top (own)    not counted       1,608                  10,000
Engine           about 50,000      82,680                 105,000
================ ================= ====================== ==============

The first column comes from the flow's trial synthesis script, which let ABC
map the logic with its default script. The committed script maps registers
and logic with the platform's ABC area script and inserts clock gates for
register groups of eight or more. It gives more and smaller cells.

Both counts lie far below the estimate. The banks hold no address logic,
since the sequencer sends sub-bank, row and tags, and the sequencer keeps
only the 13 offset bits of each operand that can reach a word address. No
function was cut or padded. The operand queue depth is the sizing parameter
(accepted 8 to 20, at least 12 for the credit loop), so it was set to 20, the
depth nearest the estimate. The planned size is now the synthesized count,
and the locked cell limits (38,000 for each partition) hold it with margin.

Not counted: the top's own cells at the first synthesis, which then had the
partitions as black boxes and no clock gate.
