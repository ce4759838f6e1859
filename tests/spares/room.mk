# Routing room about the spare clusters of a routed layout
#   make spare-room       room.txt in ROOM_OUT: each cluster's capacity, used and left track
#                         length per signal layer within the reach of its cells' centre, and
#                         the clusters with least room on ROOM_FIX_LAYERS
#   make spare-room-bad   the table on a layout without one cluster's cells, on a spare list
#                         with an unread line and on a grid with a layer fully blocked, each
#                         of which must fail
# ROOM_LAYOUT takes a .def or an .odb. ROOM_BEFORE names the room.txt of an
# earlier layout, whose used length per cluster and layer the table then
# subtracts, so that a run on a later release shows what its change used.

ROOM_LAYOUT     ?= build/eco2/flow/results/asap7/dibber_udc/base/6_final.def
ROOM_SPARES     ?= build/eco2/flow/reports/asap7/dibber_udc/base/eco2_spares.txt
ROOM_OUT        ?= build/eco2/spares/room
ROOM_BEFORE     ?=
ROOM_REACH      ?= 25
ROOM_FIX_LAYERS ?= M2,M3,M4,M5
ROOM_LAYERS      = M2 M3 M4 M5 M6 M7
ROOM_ADJUSTMENT  = $(shell sed -n 's/^export FLOW_LAYER_ADJUSTMENT *= *//p' flow/config_route.mk)
ROOM_LEFS        = $(FLOW_LEFS)
ROOM_ROUTER      = $(HANDOFF_ROUTER) -no_init -threads 4 -exit
ROOM_BAD_CLUSTER := spare_c017

.PHONY: spare-room spare-room-bad

spare-room:
	test -s $(ROOM_LAYOUT) || { echo "No layout at $(ROOM_LAYOUT)"; exit 1; }
	test -n "$(ROOM_ADJUSTMENT)" || { echo "No FLOW_LAYER_ADJUSTMENT in flow/config_route.mk"; exit 1; }
	test -x "$(firstword $(ROOM_ROUTER))" || { echo "No router at '$(firstword $(ROOM_ROUTER))'"; exit 1; }
	mkdir -p $(ROOM_OUT)
	rm -f $(addprefix $(ROOM_OUT)/,grid.txt grid_wired.txt grid_blocked.txt spares.txt wires.txt room.txt)
	ROOM_LAYOUT=$(abspath $(ROOM_LAYOUT)) ROOM_DIR=$(abspath $(ROOM_OUT)) ROOM_LEFS='$(ROOM_LEFS)' \
	    ROOM_LAYERS='$(ROOM_LAYERS)' ROOM_ADJUSTMENT=$(ROOM_ADJUSTMENT) \
	    $(ROOM_ROUTER) tests/spares/room.tcl > $(ROOM_OUT)/router.log 2>&1 \
	    || { tail -n 20 $(ROOM_OUT)/router.log; exit 1; }
	python3 tests/spares/room.py table $(ROOM_OUT) --spares $(ROOM_SPARES) --report $(ROOM_OUT)/room.txt \
	    --layout $(ROOM_LAYOUT) --reach $(ROOM_REACH) --fix-layers $(ROOM_FIX_LAYERS) $(if $(ROOM_BEFORE),--before $(ROOM_BEFORE))
	sed -n '/^Tightest/,/^$$/p' $(ROOM_OUT)/room.txt

# Each bad input must fail with its own message, not on another fault. The
# last two reuse the router's dump of the good layout.
ROOM_BAD = $(ROOM_OUT)/bad

spare-room-bad: spare-room
	mkdir -p $(ROOM_BAD)/blocked
	python3 tests/spares/room.py drop $(ROOM_LAYOUT:.odb=.def) $(ROOM_BAD)/no_cluster.def $(ROOM_BAD_CLUSTER)
	sed '3s/ cells [0-9]* / cells /' $(ROOM_SPARES) > $(ROOM_BAD)/unread_spares.txt
	cp $(addprefix $(ROOM_OUT)/,grid.txt grid_wired.txt spares.txt wires.txt) $(ROOM_BAD)/blocked/
	awk '$$2 == "M4" { $$6 = $$5 } { print }' $(ROOM_OUT)/grid_blocked.txt > $(ROOM_BAD)/blocked/grid_blocked.txt
	status=0; \
	if $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) spare-room ROOM_LAYOUT=$(ROOM_BAD)/no_cluster.def ROOM_OUT=$(ROOM_BAD)/no_cluster \
	    ROOM_BEFORE= > $(ROOM_BAD)/no_cluster.log 2>&1; then \
	    echo "The layout without $(ROOM_BAD_CLUSTER) passed"; status=1; \
	else \
	    grep '^ERROR: $(ROOM_BAD_CLUSTER) has 0 cells in the layout' $(ROOM_BAD)/no_cluster.log || status=1; \
	fi; \
	if python3 tests/spares/room.py table $(ROOM_OUT) --spares $(ROOM_BAD)/unread_spares.txt \
	    --report $(ROOM_BAD)/unread.txt > $(ROOM_BAD)/unread.log 2>&1; then \
	    echo "The spare list with an unread line passed"; status=1; \
	else \
	    grep '^ERROR: .*unread_spares.txt:3: unparsed line' $(ROOM_BAD)/unread.log || status=1; \
	fi; \
	if python3 tests/spares/room.py table $(ROOM_BAD)/blocked --spares $(ROOM_SPARES) \
	    --report $(ROOM_BAD)/blocked/room.txt > $(ROOM_BAD)/blocked.log 2>&1; then \
	    echo "The grid with M4 blocked passed"; status=1; \
	else \
	    grep '^ERROR: M4 has no routing capacity' $(ROOM_BAD)/blocked.log || status=1; \
	fi; \
	exit $$status
