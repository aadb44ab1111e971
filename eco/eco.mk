# Read-sharing change order

ECO_TREE = build/eco
ECO_SOURCES = rtl model tb tests constraints signoff designs doc flow design.json

# The RTL patch goes first, then the model's and the bench's, then any other
# patch in name order. A patch must apply exactly, so fuzz is not accepted.
ECO_ORDER = rtl model tb
ECO_PATCHES = $(wildcard $(foreach part,$(ECO_ORDER),eco/$(part).patch)) \
  $(sort $(filter-out $(foreach part,$(ECO_ORDER),eco/$(part).patch),$(wildcard eco/*.patch)))

.PHONY: eco-tree
eco-tree:
	@echo "eco-tree: copying the base revision into $(ECO_TREE)"
	rm -rf $(ECO_TREE)
	mkdir -p $(ECO_TREE)
	cp -R $(ECO_SOURCES) $(ECO_TREE)/
	@test -n "$(ECO_PATCHES)" || { echo "eco-tree: no patch in eco/"; exit 1; }
	@for patch in $(ECO_PATCHES); do \
	  echo "eco-tree: applying $$patch"; \
	  patch -p1 --batch --forward --fuzz=0 --no-backup-if-mismatch -d $(ECO_TREE) -i $(CURDIR)/$$patch || exit 1; \
	done
	@echo "eco-tree: read-sharing revision ready in $(ECO_TREE)"
