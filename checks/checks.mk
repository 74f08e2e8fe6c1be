# Scan shift and shadow faults on the routed netlist, the four-state run and
# the lockstep upsets of the RTL

CHECKS := $(BUILD)/checks
CHECK_SEED ?= 1

.PHONY: check-scan check-shadow check-xprop check-lockstep

# Kit cell models
# The platform has behavioural models of the RVT cells only, and the netlist
# uses the LVT and SLVT cells of the same functions. We rename the RVT
# models into build/ at run time, so no kit file enters the project. The
# UDPs behind the flops are guarded by defines and are compiled once.
CELL_MODEL_DIR ?= $(FLOW_HOME)/platforms/asap7/verilog/stdcell
CELL_MODEL_FILES = $(sort $(wildcard $(CELL_MODEL_DIR)/asap7sc7p5t_*_RVT_*.v)) \
	$(CELL_MODEL_DIR)/empty.v

$(CHECKS)/cells/asap7_%.v: $(CELL_MODEL_FILES)
	@test $(words $(CELL_MODEL_FILES)) -eq 6 || \
		{ echo "cell models missing in $(CELL_MODEL_DIR)" >&2; exit 1; }
	mkdir -p $(@D)
	sed 's/_ASAP7_75t_R\b/_ASAP7_75t_$*/g' $(CELL_MODEL_FILES) > $@.new
	mv $@.new $@

MACRO_MODELS := tb/models/fakeram_256x64.v tb/models/fakeram7_256x32.v

# Scan shift
# The expected chain lengths are the last 17 lines that the stitching wrote
# into the layout logs beside the netlist, and every scan flop of the netlist
# must sit on a chain.
SCAN_NETLIST ?= $(BUILD)/layout/6_final.v
SCAN_LOGS ?= $(sort $(wildcard $(dir $(SCAN_NETLIST))[0-9]*.log))
SCAN_DIR ?= $(CHECKS)/scan
SCAN_CHAINS := 17

check-scan: $(SCAN_NETLIST) $(CHECKS)/cells/asap7_L.v $(CHECKS)/cells/asap7_SL.v
	mkdir -p $(SCAN_DIR)
	cat $(SCAN_LOGS) /dev/null | sed -n 's/^scan chain \([0-9]*\): \([0-9]*\) flops.*/\1 \2/p' \
		| tail -n $(SCAN_CHAINS) > $(SCAN_DIR)/lengths.txt
	@test $$(wc -l < $(SCAN_DIR)/lengths.txt) -eq $(SCAN_CHAINS) || \
		{ echo "no stitching report of $(SCAN_CHAINS) chains in: $(SCAN_LOGS)" >&2; exit 1; }
	grep -c '^ *SDFH' $(SCAN_NETLIST) > $(SCAN_DIR)/flops.txt
	printf '%s\n' $(CHECKS)/cells/asap7_L.v $(CHECKS)/cells/asap7_SL.v $(MACRO_MODELS) \
		$(SCAN_NETLIST) tests/cases/scan_shift_tb.sv > $(SCAN_DIR)/files.f
	$(call sim_netlist,$(SCAN_DIR)/files.f,scan_shift_tb,$(CHECK_SEED), \
		+scan_lengths=$(SCAN_DIR)/lengths.txt +scan_flops=$$(cat $(SCAN_DIR)/flops.txt)) > $(SCAN_DIR)/scan.log 2>&1; \
		status=$$?; \
		grep -E '^(chain|scan flops|SCAN)' $(SCAN_DIR)/scan.log; \
		test $$status -eq 0 && grep -q '^SCAN PASS' $(SCAN_DIR)/scan.log || { \
			grep -vE '^(chain|scan flops|SCAN)' $(SCAN_DIR)/scan.log | tail -n 20; \
			echo "check-scan failed, see $(SCAN_DIR)/scan.log" >&2; \
			exit 1; }

# Hand-off views read back
# Flat timing at the model's ports comes from the router's timer on the final
# database, one corner a session like the models themselves.
VIEW_CHECK_DIR ?= $(CHECKS)/views

.PHONY: check-views
signoff: check-views

check-views: views
	mkdir -p $(VIEW_CHECK_DIR)
	$(foreach corner,$(VIEW_CORNERS),$(layout_env) VIEW_DIR=$(VIEWS) VIEW_CORNER=$(corner) \
		CHECK_OUT=$(VIEW_CHECK_DIR)/flat_$(corner).tsv \
		$(call pnr,checks/views_timing.tcl,$(VIEW_CHECK_DIR)/timing_$(corner).log) &&) true
	$(KLAYOUT_PYTHON) checks/views_check.py $(VIEWS) $(VIEW_CHECK_DIR) $(VIEW_CORNERS)

# Parent's view against release 1.0
# The parent has placed the block of release 1.0, so an ECO must keep its
# abstract and macro placement exactly. The reference lists are generated
# files, written by abstract-lists from the build of that release.
ABSTRACT_LEF ?= $(VIEWS)/metadata_unit.lef
ABSTRACT_DEF ?= $(LAYOUT)/6_final.def
ABSTRACT_MACRO_LEFS ?= $(LAYOUT_KIT)/lef.list
ABSTRACT_REFERENCE ?= checks/abstract_1_0.txt
PLACEMENT_REFERENCE ?= checks/placement_1_0.txt
ABSTRACT_DIR ?= $(CHECKS)/abstract
PYTHON ?= $(or $(PYTHON_EXE),python3)

.PHONY: check-abstract abstract-lists
signoff: check-abstract

check-abstract: views $(ABSTRACT_DEF)
	mkdir -p $(ABSTRACT_DIR)
	$(PYTHON) checks/abstract_list.py compare $(ABSTRACT_LEF) $(ABSTRACT_DEF) $(ABSTRACT_MACRO_LEFS) \
		$(ABSTRACT_REFERENCE) $(PLACEMENT_REFERENCE) $(ABSTRACT_DIR) > $(ABSTRACT_DIR)/abstract.log 2>&1; \
		status=$$?; \
		grep -E '^(abstract|ABSTRACT)' $(ABSTRACT_DIR)/abstract.log; \
		test $$status -eq 0 && grep -q '^ABSTRACT PASS' $(ABSTRACT_DIR)/abstract.log || { \
			grep -vE '^(abstract|ABSTRACT)' $(ABSTRACT_DIR)/abstract.log | head -n 40; \
			echo "check-abstract failed, see $(ABSTRACT_DIR)/abstract.log" >&2; \
			exit 1; }

# New reference lists from a finished build
# ABSTRACT_RELEASE names the build in the first line of each list, such as
# "release 1.0, commit 7a1b08b".
ABSTRACT_RELEASE ?=

abstract-lists: $(ABSTRACT_LEF) $(ABSTRACT_DEF) $(ABSTRACT_MACRO_LEFS)
	@test -n "$(ABSTRACT_RELEASE)" || { echo "set ABSTRACT_RELEASE to the build's release and commit" >&2; exit 1; }
	$(PYTHON) checks/abstract_list.py lef $(ABSTRACT_LEF) "$(ABSTRACT_RELEASE) (make views)" \
		> $(ABSTRACT_REFERENCE).new
	$(PYTHON) checks/abstract_list.py placement $(ABSTRACT_DEF) $(ABSTRACT_MACRO_LEFS) \
		"$(ABSTRACT_RELEASE) (make finish)" > $(PLACEMENT_REFERENCE).new
	mv $(ABSTRACT_REFERENCE).new $(ABSTRACT_REFERENCE)
	mv $(PLACEMENT_REFERENCE).new $(PLACEMENT_REFERENCE)

# Four-state run of the RTL
# Registers and memories start unknown, which is the simulator's default.
XPROP_RTL_LIST ?= rtl/files.f
XPROP_DIR ?= $(CHECKS)/xprop

check-xprop:
	mkdir -p $(XPROP_DIR)
	{ sed -e 's,//.*,,' -e 's,#.*,,' $(XPROP_RTL_LIST); \
		printf '%s\n' $(MACRO_MODELS) tb/models/ICGx1_ASAP7_75t_L.v tb/models/AO22x1_ASAP7_75t_L.v \
		tests/cases/xprop_tb.sv; } > $(XPROP_DIR)/files.f
	$(call sim_check,$(XPROP_DIR)/files.f,xprop_tb,$(CHECK_SEED),) > $(XPROP_DIR)/xprop.log 2>&1; \
		status=$$?; \
		grep -E '^(XPROP|traffic)' $(XPROP_DIR)/xprop.log; \
		test $$status -eq 0 && grep -q '^XPROP PASS' $(XPROP_DIR)/xprop.log || { \
			grep -vE '^(XPROP|traffic)' $(XPROP_DIR)/xprop.log | tail -n 20; \
			echo "check-xprop failed, see $(XPROP_DIR)/xprop.log" >&2; \
			exit 1; }

# Faults in the shadow copies
# The query picks one register of each bank's shadow bank_control by its
# instance name, and the simulation forces its output after the tag sweep.
SHADOW_NETLIST ?= $(BUILD)/layout/6_final.v
SHADOW_DIR ?= $(CHECKS)/shadow

check-shadow: $(SHADOW_NETLIST) $(CHECKS)/cells/asap7_L.v $(CHECKS)/cells/asap7_SL.v
	mkdir -p $(SHADOW_DIR)
	rm -f $(SHADOW_DIR)/sites.txt $(SHADOW_DIR)/sites.sv
	tclsh checks/shadow_sites.tcl $(SHADOW_NETLIST) $(SHADOW_DIR)
	printf '%s\n' $(CHECKS)/cells/asap7_L.v $(CHECKS)/cells/asap7_SL.v $(MACRO_MODELS) \
		$(SHADOW_NETLIST) $(SHADOW_DIR)/sites.sv tests/cases/shadow_fault_tb.sv > $(SHADOW_DIR)/files.f
	$(call sim_netlist,$(SHADOW_DIR)/files.f,shadow_fault_tb,$(CHECK_SEED),) > $(SHADOW_DIR)/shadow.log 2>&1; \
		status=$$?; \
		grep -E '^(bank|SHADOW)' $(SHADOW_DIR)/shadow.log; \
		test $$status -eq 0 && grep -q '^SHADOW PASS' $(SHADOW_DIR)/shadow.log || { \
			grep -vE '^(bank|SHADOW)' $(SHADOW_DIR)/shadow.log | tail -n 20; \
			echo "check-shadow failed, see $(SHADOW_DIR)/shadow.log" >&2; \
			exit 1; }

# Lockstep upsets of the RTL
# The bench reaches into each bank's primary control by name, which
# sign-off's testbench may not do, so it runs here.
LOCKSTEP_DIR ?= $(CHECKS)/lockstep

check-lockstep:
	mkdir -p $(LOCKSTEP_DIR)
	{ sed -e 's,//.*,,' -e 's,#.*,,' $(XPROP_RTL_LIST); \
		printf '%s\n' $(MACRO_MODELS) tb/models/ICGx1_ASAP7_75t_L.v tb/models/AO22x1_ASAP7_75t_L.v \
		tests/cases/lockstep_upset_tb.sv; } > $(LOCKSTEP_DIR)/files.f
	$(call sim_check,$(LOCKSTEP_DIR)/files.f,lockstep_upset_tb,$(CHECK_SEED),) > $(LOCKSTEP_DIR)/lockstep.log 2>&1; \
		status=$$?; \
		grep -E '^(LOCKSTEP|bank)' $(LOCKSTEP_DIR)/lockstep.log; \
		test $$status -eq 0 && grep -q '^LOCKSTEP PASS' $(LOCKSTEP_DIR)/lockstep.log || { \
			grep -vE '^(LOCKSTEP|bank)' $(LOCKSTEP_DIR)/lockstep.log | tail -n 20; \
			echo "check-lockstep failed, see $(LOCKSTEP_DIR)/lockstep.log" >&2; \
			exit 1; }

# Record order and the mark-raw race (findings V9 and V2)
# Both checks use the bench with tb/schedule_probes.sv, which checks that the
# updates of one tile take effect in the order they reached their bank and
# counts the cycles in which a second record of a tile waited behind the
# first in the retry register. check-record-order fails when a run fails or
# never reaches that case. check-mark-raw runs the runs of MARK_RAW_RUNS
# on every seed. A record or client UPDATE of a tile that its bank starts
# after the raw verify must keep its metadata, wherever the mark-raw waits,
# and a record done before the raw read must be replaced. The probes count
# the guard hits that meet a waiting mark-raw, the cycles with three raw
# verifies of a stream in flight, the marking verdicts whose entry number
# a held slot still carries, the client UPDATEs that pass a mark-raw in a
# bank's retry register and the mark-raws that land in a free bank cycle
# just after an update of their tile started. A run that never reaches its
# case fails.
# Sign-off's extra bench runs the same on one seed.
ORDER_DIR ?= $(CHECKS)/order
ORDER_SEEDS ?= 1 2 3 4 5
ORDER_JOBS ?= 3

.PHONY: order-bench check-record-order check-mark-raw

order-bench:
	mkdir -p $(ORDER_DIR)
	{ sed -e 's,//.*,,' -e 's,#.*,,' $(XPROP_RTL_LIST); \
		printf '%s\n' $(MACRO_MODELS) tb/models/ICGx1_ASAP7_75t_L.v tb/models/AO22x1_ASAP7_75t_L.v; \
		cat tb/bench.f; echo tb/schedule_probes.sv; } > $(ORDER_DIR)/files.f
	verilator $(BOUNDS_OPTIONS) -j $(ORDER_JOBS) --top-module metadata_unit_tb --Mdir $(ORDER_DIR)/obj -o bench \
		-f $(ORDER_DIR)/files.f > $(ORDER_DIR)/build.log 2>&1 || { tail -n 20 $(ORDER_DIR)/build.log; exit 1; }

check-record-order: order-bench
	rm -f $(ORDER_DIR)/record_order_*.log
	printf '%s\n' $(ORDER_SEEDS) | xargs -P $(ORDER_JOBS) -I SEED sh -c \
		'$(ORDER_DIR)/obj/bench +verilator+seed+1 +test=record_order +seed=SEED +period_ns=0.714 \
		> $(ORDER_DIR)/record_order_SEED.log 2>&1 < /dev/null; true'
	status=0; \
	for seed in $(ORDER_SEEDS); do \
		log=$(ORDER_DIR)/record_order_$$seed.log; \
		if grep -q '^BENCH PASS' $$log && ! grep -qE 'BENCH FAIL|%Error' $$log && \
			grep -q '^record order: [1-9][0-9]* of' $$log; then result=pass; else result=FAIL; status=1; fi; \
		echo "seed $$seed: $$result, $$(grep -m 1 '^record order:' $$log)"; \
		grep -m 1 'BENCH FAIL' $$log || true; \
	done; \
	test $$status -eq 0 || { echo "check-record-order failed, see $(ORDER_DIR)" >&2; exit 1; }

MARK_RAW_RUNS := mark_raw_race mark_raw_queued queued_update queued_second raw_guard_wait update_after_mark mark_slot_reuse mark_retry_update mark_land_update

check-mark-raw: order-bench
	rm -f $(foreach run,$(MARK_RAW_RUNS),$(ORDER_DIR)/$(run)_*.log)
	for run in $(MARK_RAW_RUNS); do for seed in $(ORDER_SEEDS); do echo $$run $$seed; done; done | \
		xargs -P $(ORDER_JOBS) -L 1 sh -c \
		'$(ORDER_DIR)/obj/bench +verilator+seed+1 +test=$$0 +seed=$$1 +period_ns=0.714 \
		> $(ORDER_DIR)/$${0}_$$1.log 2>&1 < /dev/null; true'
	status=0; \
	for run in $(MARK_RAW_RUNS); do for seed in $(ORDER_SEEDS); do \
		log=$(ORDER_DIR)/$${run}_$$seed.log; \
		if grep -q '^BENCH PASS' $$log && ! grep -qE 'BENCH FAIL|%Error' $$log; then result=pass; \
		else result=FAIL; status=1; fi; \
		echo "$$run seed $$seed: $$result, $$(grep -E '^(mark-raw race|queued mark-raw|raw guard wait|update after mark|mark slot reuse|mark retry update|mark land update):' $$log | tr '\n' ' ')"; \
		grep -m 1 'BENCH FAIL' $$log || true; \
	done; done; \
	test $$status -eq 0 || { echo "check-mark-raw failed, see $(ORDER_DIR)" >&2; exit 1; }

# Rates with raw tiles that all mark, behind misses (+raw_marks)
# Both read streams carry raw copies of tiles stored in other modes, so that
# every verify marks, and every line they read misses. The run prints its
# rates and fails only when its case was not built; this target prints the
# lowest window of every seed and is not part of sign-off.
RAW_MARKS_SEEDS ?= 1 2 3 4 5 6 7 8

.PHONY: raw-marks

raw-marks: order-bench
	rm -f $(ORDER_DIR)/raw_marks_*.log
	printf '%s\n' $(RAW_MARKS_SEEDS) | xargs -P $(ORDER_JOBS) -I SEED sh -c \
		'$(ORDER_DIR)/obj/bench +verilator+seed+1 +test=workload +raw_marks +seed=SEED +period_ns=0.714 \
		> $(ORDER_DIR)/raw_marks_SEED.log 2>&1 < /dev/null; true'
	status=0; \
	for seed in $(RAW_MARKS_SEEDS); do \
		log=$(ORDER_DIR)/raw_marks_$$seed.log; \
		figures=$$(grep -E '^FIGURE raw_marks_(lookups|read_sectors|write_sectors)_per_cycle ' $$log | awk '{print $$3}' | tr '\n' ' '); \
		if grep -q '^BENCH PASS' $$log && ! grep -qE 'BENCH FAIL|%Error' $$log && test $$(echo $$figures | wc -w) -eq 3; \
		then result=pass; else result=FAIL; status=1; fi; \
		echo "seed $$seed: $$result, lowest window: lookups, read and write sectors a cycle $$figures"; \
		grep -m 1 'BENCH FAIL' $$log || true; \
	done; \
	test $$status -eq 0 || { echo "raw-marks failed, see $(ORDER_DIR)" >&2; exit 1; }

# Service bounds inside the unit
# The bench is built again with tb/schedule_probes.sv, which binds its probes
# into the banks, the work router and the record queues, and runs every run
# of design.json and of sign-off's extra bench. Sign-off's mutants check
# simulates a flattened netlist, in which the probes bind to nothing, so only
# this build shows that a probe holds on every run.
BOUNDS_DIR ?= $(CHECKS)/bounds
BOUNDS_SEED ?= 1
BOUNDS_OPTIONS := --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
	-Wno-TIMESCALEMOD -Wno-ZERODLY --x-initial unique --x-assign unique -Imodel -Itb -Irtl

.PHONY: check-bounds
signoff: check-bounds

check-bounds:
	mkdir -p $(BOUNDS_DIR)
	{ sed -e 's,//.*,,' -e 's,#.*,,' $(XPROP_RTL_LIST); \
		printf '%s\n' $(MACRO_MODELS) tb/models/ICGx1_ASAP7_75t_L.v tb/models/AO22x1_ASAP7_75t_L.v; \
		cat tb/bench.f; echo tb/schedule_probes.sv; } > $(BOUNDS_DIR)/files.f
	verilator $(BOUNDS_OPTIONS) -j 4 --top-module metadata_unit_tb --Mdir $(BOUNDS_DIR)/obj -o bench \
		-f $(BOUNDS_DIR)/files.f > $(BOUNDS_DIR)/build.log 2>&1 || { tail -n 20 $(BOUNDS_DIR)/build.log; exit 1; }
	python3 -c 'import json; print("\n".join(json.load(open("design.json"))["bench"]["plusargs"]))' \
		> $(BOUNDS_DIR)/runs.txt
	python3 -c 'import tomllib; print("\n".join(p for b in tomllib.load(open("$(SIGNOFF_CONFIG)", "rb"))["extra_bench"] for p in b["plusargs"]))' \
		>> $(BOUNDS_DIR)/runs.txt
	status=0; \
	while read -r run; do \
		log=$(BOUNDS_DIR)/$$(echo "$$run" | tr -d '+' | tr ' =' ',_').log; \
		$(BOUNDS_DIR)/obj/bench +verilator+seed+1 $$run +seed=$(BOUNDS_SEED) +period_ns=0.714 > $$log 2>&1 < /dev/null; \
		if grep -q '^BENCH PASS' $$log && ! grep -qE 'BENCH FAIL|%Error' $$log; then result=pass; \
		else result=FAIL; status=1; fi; \
		echo "$$run: $$result, $$(grep '^bound' $$log | tr '\n' ' ')"; \
		grep -m 1 'BENCH FAIL' $$log || true; \
	done < $(BOUNDS_DIR)/runs.txt; \
	test $$status -eq 0 || { echo "check-bounds failed, see $(BOUNDS_DIR)" >&2; exit 1; }

# Late work behind replays
# A record waits at a bank whose client misses in step with the fills, so
# that on the RTL of release 1.2 each take of a late answer issued the next
# replay and the side register never emptied. The run is built with the
# probes, which measure the wait at the bank. Nothing depends on this target.
LATE_WORK_DIR ?= $(CHECKS)/late_work
LATE_WORK_SEEDS ?= 1 2 3
LATE_WORK_FLAGS ?=

.PHONY: check-late-work

check-late-work:
	mkdir -p $(LATE_WORK_DIR)
	{ sed -e 's,//.*,,' -e 's,#.*,,' $(XPROP_RTL_LIST); \
		printf '%s\n' $(MACRO_MODELS) tb/models/ICGx1_ASAP7_75t_L.v tb/models/AO22x1_ASAP7_75t_L.v; \
		cat tb/bench.f; echo tb/schedule_probes.sv; } > $(LATE_WORK_DIR)/files.f
	verilator $(BOUNDS_OPTIONS) -j 4 --top-module metadata_unit_tb --Mdir $(LATE_WORK_DIR)/obj -o bench \
		-f $(LATE_WORK_DIR)/files.f > $(LATE_WORK_DIR)/build.log 2>&1 || { tail -n 20 $(LATE_WORK_DIR)/build.log; exit 1; }
	status=0; \
	for seed in $(LATE_WORK_SEEDS); do \
		log=$(LATE_WORK_DIR)/seed_$$seed.log; \
		$(LATE_WORK_DIR)/obj/bench +verilator+seed+1 +test=late_chain +seed=$$seed +period_ns=0.714 $(LATE_WORK_FLAGS) \
			> $$log 2>&1 < /dev/null; \
		if grep -q '^BENCH PASS' $$log && ! grep -qE 'BENCH FAIL|%Error' $$log; then result=pass; \
		else result=FAIL; status=1; fi; \
		echo "seed $$seed: $$result, $$(grep -E '^(late chain: done [0-9]+ cycles after its post,|bound work)' $$log | tr '\n' ' ')"; \
		grep -m 1 'BENCH FAIL' $$log || true; \
	done; \
	test $$status -eq 0 || { echo "check-late-work failed, see $(LATE_WORK_DIR)" >&2; exit 1; }

# Streams in step (finding R1)
# Four streams on one bank sequence must each move a sector in every cycle
# of every window, on every seed.
STREAMS_DIR ?= $(CHECKS)/streams
STREAMS_SEEDS ?= 1 2 3 4 5 6 7 8 9
STREAMS_JOBS ?= 4

.PHONY: check-streams
signoff: check-streams

check-streams:
	mkdir -p $(STREAMS_DIR)
	{ sed -e 's,//.*,,' -e 's,#.*,,' $(XPROP_RTL_LIST); \
		printf '%s\n' $(MACRO_MODELS) tb/models/ICGx1_ASAP7_75t_L.v tb/models/AO22x1_ASAP7_75t_L.v; \
		cat tb/bench.f; } > $(STREAMS_DIR)/files.f
	verilator $(BOUNDS_OPTIONS) -j 4 --top-module metadata_unit_tb --Mdir $(STREAMS_DIR)/obj -o bench \
		-f $(STREAMS_DIR)/files.f > $(STREAMS_DIR)/build.log 2>&1 || { tail -n 20 $(STREAMS_DIR)/build.log; exit 1; }
	rm -f $(STREAMS_DIR)/seed_*.log
	printf '%s\n' $(STREAMS_SEEDS) | xargs -P $(STREAMS_JOBS) -I SEED sh -c \
		'$(STREAMS_DIR)/obj/bench +verilator+seed+1 +test=workload +streams_in_step=4 +seed=SEED +period_ns=0.714 \
		> $(STREAMS_DIR)/seed_SEED.log 2>&1 < /dev/null; true'
	status=0; \
	for seed in $(STREAMS_SEEDS); do \
		log=$(STREAMS_DIR)/seed_$$seed.log; \
		windows=$$(grep -c '^streams in step (group of 4), seed [0-9]*:' $$log); \
		short=$$(grep '^streams in step (group of 4), seed [0-9]*:' $$log | grep -vc ': 1.00 1.00 1.00 1.00 sectors'); \
		if grep -q '^BENCH PASS' $$log && ! grep -qE 'BENCH FAIL|%Error' $$log && test $$windows -eq 9 && test $$short -eq 0; \
		then result=pass; else result=FAIL; status=1; fi; \
		echo "seed $$seed: $$result, $$windows windows, $$short below 1.00"; \
		grep '^streams in step (group of 4), seed [0-9]*:' $$log | grep -v ': 1.00 1.00 1.00 1.00 sectors' | cut -c1-120; \
		grep -m 1 'BENCH FAIL' $$log || true; \
	done; \
	test $$status -eq 0 || { echo "check-streams failed, see $(STREAMS_DIR)" >&2; exit 1; }

# SLVT share of the routed cells
# The setup repair swaps cells to SLVT without a cap, so the share is counted
# on the routed database. SLVT_STAGE=5_1_eco reads the ECO database, which is
# the one that the landing checks build. SLVT_LIMIT is the requirement's, and
# only a command line overrides it.
SLVT_LIMIT := 32
SLVT_STAGE ?= 6_final
SLVT_DB ?= $(LAYOUT)/$(SLVT_STAGE).odb
SLVT_DIR ?= $(CHECKS)/slvt
SLVT_LOG = $(SLVT_DIR)/$(basename $(notdir $(SLVT_DB))).log

.PHONY: check-slvt
signoff: check-slvt

check-slvt: $(SLVT_DB)
	mkdir -p $(SLVT_DIR)
	rm -f $(SLVT_LOG)
	SLVT_DB=$(SLVT_DB) SLVT_LIMIT=$(SLVT_LIMIT) $(call pnr,checks/slvt_check.tcl,$(SLVT_LOG))
	@grep -q '^SLVT PASS' $(SLVT_LOG) || { echo "check-slvt failed, see $(SLVT_LOG)" >&2; exit 1; }
