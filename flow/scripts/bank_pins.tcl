# Bank pin placement
# Every port sits on the east edge, which faces the sequencer. The east
# copies of the bank are mirrored at the top.
set ports [lmap port [get_ports *] { get_name $port }]
set_io_pin_constraint -pin_names $ports -region right:*
