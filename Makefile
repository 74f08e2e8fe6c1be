# Metadata unit: RTL to GDS, sign-off and hand-off views

BUILD ?= build
THREADS ?= 8
SIGNOFF_CONFIG := signoff/metadata_unit.toml

export BUILD THREADS

.PHONY: all ci bench early signoff model views check-macros check-route equiv-route

all: finish views

include tools/tools.mk
include flow/flow.mk
include checks/checks.mk

# Function
bench:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench --out $(BUILD)/signoff/bench

model:
	model/murphi/run.sh $(BUILD)/murphi

# Constraints before routing
early: place
	signoff run $(SIGNOFF_CONFIG) --early $(BUILD)/layout/3_place.def --out $(BUILD)/signoff/early

# Landing gate on the routed database
check-route: $(BUILD)/layout/5_1_eco.odb
	$(layout_env) CHECK_DB=5_1_eco $(call pnr,checks/route_check.tcl,$(BUILD)/layout/route_check.log)

# The flow's last netlist against the RTL, scan held off
equiv-route: $(BUILD)/layout/6_final.v
	$(MAKE) equiv NETLIST=$(BUILD)/layout/6_final.v SCAN=1

# Withdrawn macro shape
check-macros: synth finish
	scripts/check_no_256x128.sh $(BUILD)/synth/metadata_unit.v $(BUILD)/layout/6_final.v $(BUILD)/layout/6_final.gds

# Whole sign-off and the project's own checks
# SIGNOFF_FLAGS=--record writes the run's figures to runs/signoff.csv after a
# change that moves them. Six jobs keep the run inside the machine's memory at
# about 112,000 cells.
SIGNOFF_FLAGS ?=
SIGNOFF_JOBS ?= 6

signoff: finish check-macros check-floorplan check-scan check-shadow check-xprop check-lockstep
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS)

# Landing checks
ci:
	.ci/checks.sh
