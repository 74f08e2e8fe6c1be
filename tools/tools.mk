# Tool commands and the stages that call them directly

SYNTH := gatesyn
PNR := laypnr
SIM := poppy
EQUIV := eqcheck

BUILD ?= build
THREADS ?= 8

# Place and route: $(call pnr,SCRIPT,LOG)
pnr = $(PNR) -no_init -no_splash -threads $(THREADS) -log $(2) -exit $(1)

# Four-state simulation: $(call sim,FILE_LIST,TOP,SEED,PLUSARGS)
sim = $(SIM) sim -f $(1) --top $(2) --seed $(3) $(4)

# A stage's hash file is rewritten only when the content of its inputs
# changes, so touching a file redoes nothing.
define input_hash
	@mkdir -p $(@D)
	@{ sha256sum $(1); $(2); } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

.PHONY: macros synth equiv FORCE
FORCE:

# Macro set
KIT_DIR := $(BUILD)/kit

macros: $(KIT_DIR)/macros.tsv

$(KIT_DIR)/macros.tsv: FORCE
	scripts/macro_set.sh $(KIT_DIR)

# Synthesis
SYNTH_DIR := $(BUILD)/synth
RTL_LIST := rtl/files.f
RTL_FILES = $(shell sed -e 's,//.*,,' -e 's,#.*,,' $(RTL_LIST))
SYNTH_SDC := constraints/flow.sdc
SYNTH_INPUTS = $(RTL_LIST) $(RTL_FILES) $(SYNTH_SDC) tools/synth.tcl \
	$(KIT_DIR)/lib.list $(KIT_DIR)/lef.list $(shell cat $(KIT_DIR)/lib.list $(KIT_DIR)/lef.list 2>/dev/null)

synth: $(SYNTH_DIR)/metadata_unit.v

$(SYNTH_DIR)/inputs.sha256: $(KIT_DIR)/macros.tsv FORCE
	$(call input_hash,$(SYNTH_INPUTS),$(SYNTH) --version)

$(SYNTH_DIR)/metadata_unit.v: $(SYNTH_DIR)/inputs.sha256
	rm -rf $(SYNTH_DIR)/stages $(SYNTH_DIR)/hints
	$(SYNTH) tools/synth.tcl $(SYNTH_DIR) $(RTL_LIST) $(SYNTH_SDC) $(KIT_DIR) 2> $(SYNTH_DIR)/synth.log
	@grep -E '\[(FLOW-040|PROOF-001)\]' $(SYNTH_DIR)/synth.log
	@cat $(SYNTH_DIR)/reports/summary.txt

# Equivalence: make equiv NETLIST=path [SCAN=1] for a netlist with stitched chains
EQUIV_DIR = $(BUILD)/equiv/$(basename $(notdir $(NETLIST)))

# The netlist is a prerequisite, so a stale one is rebuilt before the proof.
equiv: $(NETLIST) $(KIT_DIR)/macros.tsv
	@test -n "$(NETLIST)" || { echo "usage: make equiv NETLIST=path [SCAN=1]" >&2; exit 2; }
	SYNTH=$(SYNTH) EQUIV=$(EQUIV) tools/equiv.sh $(NETLIST) $(EQUIV_DIR) $(RTL_LIST) $(KIT_DIR) $(SYNTH_DIR)/hints $(if $(SCAN),scan)

# Simulator options of the scan and four-state checks
SIM_THREADS ?= 4

# RTL run with a bounded thread count: $(call sim_check,FILE_LIST,TOP,SEED,PLUSARGS)
sim_check = $(call sim,$(1),$(2),$(3),--threads $(SIM_THREADS) $(4))

# Routed netlist with the kit's cell models and their timing off: $(call sim_netlist,FILE_LIST,TOP,SEED,PLUSARGS)
sim_netlist = $(call sim,$(1),$(2),$(3),-nospecify --threads $(SIM_THREADS) --build-threads $(SIM_THREADS) $(4))
