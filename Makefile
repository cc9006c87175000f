# Symi-DE build

THREADS ?= 6
DESIGN_JSON ?= design.json
BUILD_DIR ?= build/flow
CLK_PERIOD ?=

export THREADS DESIGN_JSON BUILD_DIR CLK_PERIOD
export TMPDIR := /tmp
export QT_QPA_PLATFORM := offscreen

YOSYS := yosys
OPENROAD := openroad -exit -no_init -threads $(THREADS)
STAMP := python3 flow/stamp.py

.DELETE_ON_ERROR:
.PHONY: synth floorplan scan place check-floorplan FORCE

# Flow stages
synth: $(BUILD_DIR)/synth.v
floorplan: $(BUILD_DIR)/floorplan.odb
scan: $(BUILD_DIR)/scan.odb
place: $(BUILD_DIR)/place.odb

# Each stage reruns when the content of its inputs changes. Its stamp holds
# their hashes and is rewritten only when one of them differs.
$(BUILD_DIR)/synth.stamp: FORCE
	@$(STAMP) $@ flow/synth.tcl flow/settings.tcl --design $(DESIGN_JSON) --var CLK_PERIOD=$(CLK_PERIOD)

$(BUILD_DIR)/synth.v: $(BUILD_DIR)/synth.stamp
	$(YOSYS) -q -l $(BUILD_DIR)/synth.log -c flow/synth.tcl

$(BUILD_DIR)/floorplan.stamp: FORCE | $(BUILD_DIR)/synth.v
	@$(STAMP) $@ $(BUILD_DIR)/synth.v flow/floorplan.tcl flow/common.tcl flow/settings.tcl constraints/flow.sdc constraints/common.sdc

$(BUILD_DIR)/floorplan.odb: $(BUILD_DIR)/floorplan.stamp
	$(OPENROAD) -log $(BUILD_DIR)/floorplan.log flow/floorplan.tcl

$(BUILD_DIR)/scan.stamp: FORCE | $(BUILD_DIR)/floorplan.odb
	@$(STAMP) $@ $(BUILD_DIR)/floorplan.odb flow/scan.tcl flow/common.tcl flow/settings.tcl

$(BUILD_DIR)/scan.odb: $(BUILD_DIR)/scan.stamp
	$(OPENROAD) -log $(BUILD_DIR)/scan.log flow/scan.tcl

$(BUILD_DIR)/place.stamp: FORCE | $(BUILD_DIR)/scan.odb
	@$(STAMP) $@ $(BUILD_DIR)/scan.odb flow/place.tcl flow/common.tcl flow/settings.tcl constraints/flow.sdc constraints/common.sdc --var CLK_PERIOD=$(CLK_PERIOD)

$(BUILD_DIR)/place.odb: $(BUILD_DIR)/place.stamp
	$(OPENROAD) -log $(BUILD_DIR)/place.log flow/place.tcl

# Floorplan and scan targets on the placed design
CHECK_DB ?= $(BUILD_DIR)/place.odb
CHECK_SETTINGS ?= flow/settings.tcl

check-floorplan:
	CHECK_DB=$(CHECK_DB) CHECK_SETTINGS=$(CHECK_SETTINGS) $(OPENROAD) scripts/check_floorplan.tcl

# Checks that run on every landing
.PHONY: ci model-tool
ci:
	bash scripts/ci.sh

# Protocol models, outside CI. rumur comes from Debian's package.
include model/model.mk

model model-mutants: model-tool

model-tool:
	@command -v rumur >/dev/null || (apt-get update && apt-get install -y rumur)

# README picture from the placement picture, reduced to a small palette PNG
# (ImageMagick, Debian package imagemagick)
picture: $(BUILD_DIR)/reports/place.png
	convert $< -resize 900x -colors 24 PNG8:doc/place.png
