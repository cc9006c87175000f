# Symi-DE build

THREADS ?= 8
DESIGN_JSON ?= design.json
BUILD_DIR ?= build/flow
CLK_PERIOD ?=
SETUP_REPAIR ?= 1
TIMING_DRIVEN ?= 1
HOLD_REPAIR ?= 1
GR_REPAIR ?= 1
ROUTE_ITERATIONS ?=
ECO_SETUP_MARGIN ?=
ECO_HOLD_MARGIN ?=
ECO_REPAIR ?= 1
SIGNOFF_CONFIG ?= signoff/symi_de.toml
SIGNOFF_OUT ?= build/signoff/symi_de

export THREADS DESIGN_JSON BUILD_DIR CLK_PERIOD SETUP_REPAIR HOLD_REPAIR GR_REPAIR ROUTE_ITERATIONS TIMING_DRIVEN
export ECO_SETUP_MARGIN ECO_HOLD_MARGIN ECO_REPAIR
export TMPDIR := /tmp
export QT_QPA_PLATFORM := offscreen

YOSYS := yosys
OPENROAD := openroad -exit -no_init -threads $(THREADS)
KLAYOUT := klayout
STAMP := python3 flow/stamp.py

# Each stage adds its run time to this file
TIMES := $(BUILD_DIR)/reports/times.txt
TIMED = @mkdir -p $(BUILD_DIR)/reports && start=$$(date +%s) && echo "$(1)" && $(1) && \
	echo "$(notdir $@) $$(( $$(date +%s) - start )) s $$(date -u +%H:%M)" >> $(TIMES)

.DELETE_ON_ERROR:
.PHONY: synth floorplan scan global_place stitch place clock_tree cts global_route route eco detour vt_swap final gds views flow check-floorplan FORCE

# Flow stages
synth: $(BUILD_DIR)/synth.v
floorplan: $(BUILD_DIR)/floorplan.odb
scan: $(BUILD_DIR)/scan.odb
global_place: $(BUILD_DIR)/global_place.odb
stitch: $(BUILD_DIR)/stitch.odb
place: $(BUILD_DIR)/place.odb
clock_tree: $(BUILD_DIR)/clock_tree.odb
cts: $(BUILD_DIR)/cts.odb
global_route: $(BUILD_DIR)/global_route.odb
route: $(BUILD_DIR)/route.odb
eco: $(BUILD_DIR)/eco.odb
detour: $(BUILD_DIR)/detour.odb
vt_swap: $(BUILD_DIR)/vt_swap.odb
final: $(BUILD_DIR)/final.odb
gds: $(BUILD_DIR)/final.gds
views: $(BUILD_DIR)/views/views.stamp
flow: gds views

# Each stage reruns when the content of its inputs changes. Its stamp holds
# their hashes and is rewritten only when one of them differs.
SHARED := flow/common.tcl flow/settings.tcl constraints/flow.sdc constraints/common.sdc

$(BUILD_DIR)/synth.stamp: FORCE
	@$(STAMP) $@ flow/synth.tcl flow/settings.tcl --design $(DESIGN_JSON) --var CLK_PERIOD=$(CLK_PERIOD)

$(BUILD_DIR)/synth.v: $(BUILD_DIR)/synth.stamp
	$(call TIMED,$(YOSYS) -q -l $(BUILD_DIR)/synth.log -c flow/synth.tcl)

$(BUILD_DIR)/floorplan.stamp: FORCE | $(BUILD_DIR)/synth.v
	@$(STAMP) $@ $(BUILD_DIR)/synth.v flow/floorplan.tcl $(SHARED)

$(BUILD_DIR)/floorplan.odb: $(BUILD_DIR)/floorplan.stamp
	$(call TIMED,$(OPENROAD) -log $(BUILD_DIR)/floorplan.log flow/floorplan.tcl)

$(BUILD_DIR)/scan.stamp: FORCE | $(BUILD_DIR)/floorplan.odb
	@$(STAMP) $@ $(BUILD_DIR)/floorplan.odb flow/scan.tcl flow/common.tcl flow/settings.tcl

$(BUILD_DIR)/scan.odb: $(BUILD_DIR)/scan.stamp
	$(call TIMED,$(OPENROAD) -log $(BUILD_DIR)/scan.log flow/scan.tcl)

$(BUILD_DIR)/global_place.stamp: FORCE | $(BUILD_DIR)/scan.odb
	@$(STAMP) $@ $(BUILD_DIR)/scan.odb flow/global_place.tcl $(SHARED) --var CLK_PERIOD=$(CLK_PERIOD) --var TIMING_DRIVEN=$(TIMING_DRIVEN)

$(BUILD_DIR)/global_place.odb: $(BUILD_DIR)/global_place.stamp
	$(call TIMED,$(OPENROAD) -log $(BUILD_DIR)/global_place.log flow/global_place.tcl)

# Scan chains by location, stitched on the globally placed design
$(BUILD_DIR)/stitch.stamp: FORCE | $(BUILD_DIR)/global_place.odb
	@$(STAMP) $@ $(BUILD_DIR)/global_place.odb flow/stitch.tcl flow/common.tcl flow/settings.tcl

$(BUILD_DIR)/stitch.odb: $(BUILD_DIR)/stitch.stamp
	$(call TIMED,$(OPENROAD) -log $(BUILD_DIR)/stitch.log flow/stitch.tcl)

$(BUILD_DIR)/place.stamp: FORCE | $(BUILD_DIR)/stitch.odb
	@$(STAMP) $@ $(BUILD_DIR)/stitch.odb flow/place.tcl $(SHARED) --var CLK_PERIOD=$(CLK_PERIOD)

$(BUILD_DIR)/place.odb: $(BUILD_DIR)/place.stamp
	$(call TIMED,$(OPENROAD) -log $(BUILD_DIR)/place.log flow/place.tcl)

$(BUILD_DIR)/clock_tree.stamp: FORCE | $(BUILD_DIR)/place.odb
	@$(STAMP) $@ $(BUILD_DIR)/place.odb flow/clock_tree.tcl flow/trunk.tcl $(SHARED) --var CLK_PERIOD=$(CLK_PERIOD)

$(BUILD_DIR)/clock_tree.odb: $(BUILD_DIR)/clock_tree.stamp
	$(call TIMED,$(OPENROAD) -log $(BUILD_DIR)/clock_tree.log flow/clock_tree.tcl)

# Timing repair after the tree
$(BUILD_DIR)/cts.stamp: FORCE | $(BUILD_DIR)/clock_tree.odb
	@$(STAMP) $@ $(BUILD_DIR)/clock_tree.odb flow/cts.tcl flow/swap.tcl $(SHARED) --var CLK_PERIOD=$(CLK_PERIOD) --var SETUP_REPAIR=$(SETUP_REPAIR) --var HOLD_REPAIR=$(HOLD_REPAIR)

$(BUILD_DIR)/cts.odb: $(BUILD_DIR)/cts.stamp
	$(call TIMED,$(OPENROAD) -log $(BUILD_DIR)/cts.log flow/cts.tcl)

$(BUILD_DIR)/global_route.stamp: FORCE | $(BUILD_DIR)/cts.odb
	@$(STAMP) $@ $(BUILD_DIR)/cts.odb flow/global_route.tcl flow/swap.tcl $(SHARED) --var CLK_PERIOD=$(CLK_PERIOD) --var GR_REPAIR=$(GR_REPAIR)

$(BUILD_DIR)/global_route.odb: $(BUILD_DIR)/global_route.stamp
	$(call TIMED,$(OPENROAD) -log $(BUILD_DIR)/global_route.log flow/global_route.tcl)

$(BUILD_DIR)/route.stamp: FORCE | $(BUILD_DIR)/global_route.odb
	@$(STAMP) $@ $(BUILD_DIR)/global_route.odb flow/route.tcl flow/common.tcl flow/settings.tcl --var ROUTE_ITERATIONS=$(ROUTE_ITERATIONS)

$(BUILD_DIR)/route.odb: $(BUILD_DIR)/route.stamp
	$(call TIMED,$(OPENROAD) -log $(BUILD_DIR)/route.log flow/route.tcl)

# Timing repair on the routed wires: SLVT twins for setup and buffers for
# hold, with only the nets of new or moved cells routed again
$(BUILD_DIR)/eco.stamp: FORCE | $(BUILD_DIR)/route.odb
	@$(STAMP) $@ $(BUILD_DIR)/route.odb flow/eco.tcl flow/spef_merge.py flow/eco_route.tcl flow/eco_route.sh flow/swap.tcl flow/reroute.tcl flow/names.tcl flow/extract.tcl $(SHARED) --var ECO_SETUP_MARGIN=$(ECO_SETUP_MARGIN) --var ECO_HOLD_MARGIN=$(ECO_HOLD_MARGIN) --var ECO_REPAIR=$(ECO_REPAIR)

$(BUILD_DIR)/eco.odb: $(BUILD_DIR)/eco.stamp
	$(call TIMED,EXTRACT_DB=$(BUILD_DIR)/route.odb EXTRACT_SPEF=$(BUILD_DIR)/route.spef $(OPENROAD) -log $(BUILD_DIR)/extract_route.log flow/extract.tcl && rm -f $(BUILD_DIR)/eco_placed.odb && $(OPENROAD) -log $(BUILD_DIR)/eco.log flow/eco.tcl && flow/eco_route.sh $(BUILD_DIR) $(OPENROAD))

# Nets that the ECO's routing made much longer (flow/detour.py, against the
# routing stage's SPEF) are routed again alone (flow/detour.tcl), in
# sessions of their own (eco_route.sh), and the result is extracted for the
# vt_swap stage. On run eco-8 two such nets carried every one of the 30
# worst setup paths.
$(BUILD_DIR)/detour.stamp: FORCE | $(BUILD_DIR)/eco.odb
	@$(STAMP) $@ $(BUILD_DIR)/eco.odb flow/detour.tcl flow/detour.py flow/names.tcl flow/extract.tcl flow/reroute.tcl flow/eco_route.tcl flow/eco_route.sh $(SHARED)

$(BUILD_DIR)/detour.odb: $(BUILD_DIR)/detour.stamp
	rm -f $(BUILD_DIR)/detour_placed.odb $(BUILD_DIR)/reports/detour_markers.txt
	$(call TIMED,EXTRACT_DB=$(BUILD_DIR)/eco.odb EXTRACT_SPEF=$(BUILD_DIR)/eco.spef $(OPENROAD) -log $(BUILD_DIR)/extract_eco.log flow/extract.tcl && \
	  python3 flow/detour.py $(BUILD_DIR)/route.spef $(BUILD_DIR)/eco.spef $(BUILD_DIR)/reports/detour_nets.txt > $(BUILD_DIR)/reports/detour_select.txt && \
	  $(OPENROAD) -log $(BUILD_DIR)/detour.log flow/detour.tcl && \
	  if [ -f $(BUILD_DIR)/detour_placed.odb ]; then \
	    ROUTE_LABEL=detour ROUTE_PLACED=$(BUILD_DIR)/detour_placed.odb ROUTE_DB=$@ flow/eco_route.sh $(BUILD_DIR) $(OPENROAD); fi && \
	  EXTRACT_DB=$@ EXTRACT_SPEF=$(BUILD_DIR)/detour.spef $(OPENROAD) -log $(BUILD_DIR)/extract_detour.log flow/extract.tcl)

# Setup repair on the extracted routed wires by SLVT twins alone, which keep
# every wire (vt_swap.tcl). Hold misses that are left get delay cells, and
# only then are their nets routed again, by eco_route.sh.
VT_SWAP_MARGIN ?=
export VT_SWAP_MARGIN

$(BUILD_DIR)/vt_swap.stamp: FORCE | $(BUILD_DIR)/detour.odb
	@$(STAMP) $@ $(BUILD_DIR)/detour.odb flow/vt_swap.tcl flow/swap.tcl flow/names.tcl flow/reroute.tcl flow/eco_route.tcl flow/eco_route.sh $(SHARED) --var CLK_PERIOD=$(CLK_PERIOD) --var VT_SWAP_MARGIN=$(VT_SWAP_MARGIN)

$(BUILD_DIR)/vt_swap.odb: $(BUILD_DIR)/vt_swap.stamp
	rm -f $(BUILD_DIR)/vt_swap_placed.odb $(BUILD_DIR)/reports/vt_swap_markers.txt
	$(call TIMED,VT_SWAP_START=$(BUILD_DIR)/detour.odb VT_SWAP_SPEF=$(BUILD_DIR)/detour.spef $(OPENROAD) -log $(BUILD_DIR)/vt_swap.log flow/vt_swap.tcl && \
	  if [ -f $(BUILD_DIR)/vt_swap_placed.odb ]; then \
	    ROUTE_LABEL=vt_swap ROUTE_PLACED=$(BUILD_DIR)/vt_swap_placed.odb ROUTE_DB=$@ flow/eco_route.sh $(BUILD_DIR) $(OPENROAD); fi)

$(BUILD_DIR)/final.stamp: FORCE | $(BUILD_DIR)/vt_swap.odb
	@$(STAMP) $@ $(BUILD_DIR)/vt_swap.odb flow/final.tcl flow/swap.tcl flow/names.tcl $(SHARED) constraints/func.sdc

$(BUILD_DIR)/final.odb: $(BUILD_DIR)/final.stamp
	$(call TIMED,$(OPENROAD) -log $(BUILD_DIR)/final.log flow/final.tcl)

# GDS from the final DEF and the kit's cell layouts, with a technology file
# made at run time, since KLayout finds the LEFs relative to the DEF
$(BUILD_DIR)/final.gds: $(BUILD_DIR)/final.odb flow/gds.tcl flow/settings.tcl
	$(call TIMED,$(OPENROAD) -log $(BUILD_DIR)/gds.log flow/gds.tcl)

# Views for the level above, each corner in a session of its own
CORNERS := slow typical fast

$(BUILD_DIR)/views/views.stamp: $(BUILD_DIR)/final.odb flow/views.tcl flow/common.tcl flow/settings.tcl constraints/func.sdc constraints/common.sdc
	@mkdir -p $(BUILD_DIR)/views
	$(call TIMED,$(OPENROAD) -log $(BUILD_DIR)/views.log flow/views.tcl)
	for corner in $(CORNERS); do \
		VIEW_CORNER=$$corner $(OPENROAD) -log $(BUILD_DIR)/views_$$corner.log flow/views.tcl || exit 1; \
	done
	@touch $@

# Floorplan and scan targets on the placed design
CHECK_DB ?= $(BUILD_DIR)/place.odb
CHECK_SETTINGS ?= flow/settings.tcl

check-floorplan:
	CHECK_DB=$(CHECK_DB) CHECK_SETTINGS=$(CHECK_SETTINGS) $(OPENROAD) scripts/check_floorplan.tcl

# The whole flow to GDS and views, then the project's sign-off and its own checks
-include scripts/checks.mk

# Both revisions, each signed off with its own configuration. The project's
# checks and revision B run even when revision A's sign-off fails, and any
# failure fails the target.
.PHONY: signoff
signoff: flow
	@status=0; \
	signoff run $(SIGNOFF_CONFIG) --out $(SIGNOFF_OUT) -j $(THREADS) || status=1; \
	$(if $(wildcard scripts/checks.mk),$(MAKE) checks || status=1;) \
	$(MAKE) signoff900 || status=1; \
	exit $$status

# Stop runs at 512 queues, on a build-folder copy of the RTL whose
# NUM_QUEUES default is 512, at the core periods of both revisions
BENCH_512_OUT ?= build/bench512
BENCH_512_PERIODS ?= 1.149 1.111
BENCH_512_JOBS ?= 4

.PHONY: bench-512
bench-512:
	QUEUES=512 PERIODS="$(BENCH_512_PERIODS)" OUT=$(BENCH_512_OUT) BENCH_JOBS=$(BENCH_512_JOBS) bash scripts/bench_queues.sh

# Checks that run on every landing
.PHONY: ci model-tool picture picture-routed
ci:
	bash scripts/ci.sh

# Protocol models, outside CI. rumur comes from Debian's package.
include model/model.mk

model model-mutants: model-tool

model-tool:
	@command -v rumur >/dev/null || (apt-get update && apt-get install -y rumur)

# README pictures from the placement and routed pictures, reduced to small
# palette PNGs (ImageMagick, Debian package imagemagick)
picture: $(BUILD_DIR)/reports/place.png
	convert $< -resize 900x -colors 24 PNG8:doc/place.png

picture-routed: $(BUILD_DIR)/reports/final.png
	convert $< -resize 900x -colors 24 PNG8:doc/layout.png
include eco/rounds.mk
