CHECKS = $(CURDIR)/build/checks

# equivalence of each level's last netlist with its RTL
EQUIVALENCE = tclsh tools/equivalence.tcl
PART_NETLIST ?= $(PART_RESULTS)/6_final.v
TOP_NETLIST ?= $(TOP_RESULTS)/6_final.v

.PHONY: check-equivalence check-equivalence-attn_part check-equivalence-berwick_attn check-equivalence-synth check-equivalence-synth-attn_part check-equivalence-synth-berwick_attn
check-equivalence: check-equivalence-attn_part check-equivalence-berwick_attn
check-equivalence-synth: check-equivalence-synth-attn_part check-equivalence-synth-berwick_attn

part_equivalence = $(EQUIVALENCE) level=attn_part netlist=$(1) stages=$(PART)/synth/stages \
	clocks=core_clk work=$(CHECKS)/equivalence/$(2) -- $(PART_RTL)

# The partitions are black boxes at the top. The result buffer reads past its
# third entry only from states that reset never reaches, where the RTL gives x
# and the netlist any value.
top_equivalence = $(EQUIVALENCE) level=berwick_attn netlist=$(1) stages=$(TOP)/synth/stages \
	"clocks=core_clk hclk" blackbox=attn_part view=$(PART)/views/attn_part_slow.lib golden_x=dont_care \
	work=$(CHECKS)/equivalence/$(2) -- $(TOP_RTL)

check-equivalence-attn_part:
	$(call part_equivalence,$(PART_NETLIST),attn_part)
check-equivalence-berwick_attn:
	$(call top_equivalence,$(TOP_NETLIST),berwick_attn)
check-equivalence-synth-attn_part:
	$(call part_equivalence,$(PART)/synth/attn_part.v,attn_part_synth)
check-equivalence-synth-berwick_attn:
	$(call top_equivalence,$(TOP)/synth/berwick_attn.v,berwick_attn_synth)

# four-state reset simulation of the top RTL from an unknown start
SIMULATE = poppy sim --seed 1
MODELS = $(sort $(wildcard tb/models/*.v))

.PHONY: check-reset
check-reset:
	mkdir -p $(CHECKS)/reset
	$(SIMULATE) --top reset_tb $(TOP_RTL) $(MODELS) tests/reset/reset_tb.sv > $(CHECKS)/reset/reset.log 2>&1 \
		|| (grep -v warning: $(CHECKS)/reset/reset.log | head -40; false)
	grep "^reset: [0-9]* checks" $(CHECKS)/reset/reset.log

# Scan shift through every chain of the final netlists, with the kit's cell
# models without timing. The kit ships regular threshold models only, so
# the other thresholds are wrapped around them.
CELL_MODELS = $(sort $(wildcard $(PLATFORM_DIR)/verilog/stdcell/asap7sc7p5t_*.v))
MACRO_MODELS = $(sort $(wildcard tb/models/fakeram*.v))
SCAN_NETLIST_PART ?= $(PART_RESULTS)/6_final.v
SCAN_NETLIST_TOP ?= $(TOP_RESULTS)/6_final.v
scan_flops = $$(grep -c '^ *SDFH' $(1))

.PHONY: check-scan check-scan-attn_part check-scan-berwick_attn
check-scan: check-scan-attn_part check-scan-berwick_attn

$(CHECKS)/scan/thresholds.v: tests/scan/threshold_cells.tcl $(CELL_MODELS)
	mkdir -p $(CHECKS)/scan
	tclsh tests/scan/threshold_cells.tcl $@ $(CELL_MODELS)

check-scan-attn_part: $(CHECKS)/scan/thresholds.v
	part=$(call scan_flops,$(SCAN_NETLIST_PART)) && \
	$(SIMULATE) -nospecify --top partition_scan_tb $(CELL_MODELS) $< $(MACRO_MODELS) \
		$(SCAN_NETLIST_PART) tests/scan/scan_shift.sv tests/scan/partition_scan_tb.sv \
		+scan_flops=$$part +cycle_limit=$$((part + 1024)) > $(CHECKS)/scan/attn_part.log 2>&1 \
		|| (grep -v warning: $(CHECKS)/scan/attn_part.log | head -40; false)
	grep "^scan: " $(CHECKS)/scan/attn_part.log
	grep -q "^scan: 4 chains pass" $(CHECKS)/scan/attn_part.log

check-scan-berwick_attn: $(CHECKS)/scan/thresholds.v
	part=$(call scan_flops,$(SCAN_NETLIST_PART)) && top=$(call scan_flops,$(SCAN_NETLIST_TOP)) && \
	$(SIMULATE) -nospecify --top top_scan_tb $(CELL_MODELS) $< $(MACRO_MODELS) \
		$(SCAN_NETLIST_PART) $(SCAN_NETLIST_TOP) tests/scan/scan_shift.sv tests/scan/top_scan_tb.sv \
		+scan_flops=$$top +partition_flops=$$part +cycle_limit=$$((part + top + 1024)) \
		> $(CHECKS)/scan/berwick_attn.log 2>&1 \
		|| (grep -v warning: $(CHECKS)/scan/berwick_attn.log | head -40; false)
	grep "^scan: " $(CHECKS)/scan/berwick_attn.log
	grep -q "^scan: 20 chains pass" $(CHECKS)/scan/berwick_attn.log

# Latency bench on the final netlists, with the partition's netlist under the
# top's. NETLIST moves the bench's probes to flop and macro pins that survive
# in the netlists.
LATENCY_FINAL = $(CURDIR)/build/latency_final
LATENCY_NETLIST_PART ?= $(PART_RESULTS)/6_final.v
LATENCY_NETLIST_TOP ?= $(TOP_RESULTS)/6_final.v
LATENCY_PLUSARGS ?=

.PHONY: check-latency-final

$(LATENCY_FINAL)/thresholds.v: tests/scan/threshold_cells.tcl $(CELL_MODELS)
	mkdir -p $(LATENCY_FINAL)
	tclsh tests/scan/threshold_cells.tcl $@ $(CELL_MODELS)

check-latency-final: $(LATENCY_FINAL)/thresholds.v
	$(SIMULATE) -nospecify --threads 4 --build-threads 4 +define+NETLIST --top latency_tb \
		$(CELL_MODELS) $< $(MACRO_MODELS) $(LATENCY_NETLIST_PART) $(LATENCY_NETLIST_TOP) \
		model/attn_model_pkg.sv tests/latency/latency_tb.sv $(LATENCY_PLUSARGS) \
		> $(LATENCY_FINAL)/latency.log 2>&1 \
		|| (grep -v warning: $(LATENCY_FINAL)/latency.log | head -40; false)
	grep "^latency " $(LATENCY_FINAL)/latency.log
	test $$(grep -c "^latency [a-z]* [0-9]*, bound [0-9]*$$" $(LATENCY_FINAL)/latency.log) -eq 4
	grep -q "^BENCH PASS" $(LATENCY_FINAL)/latency.log

# Idle against full-load standard-cell power at TT, per level. The workload
# run on the final netlists gives the sustained and parked windows. Each
# window is run again with its activity recorded, which is then copied onto
# cell pins and read by the timing analyzer for each level on its own.
POWER = $(CURDIR)/build/power
POWER_PART ?= $(PART)
POWER_TOP ?= $(TOP)
POWER_PART_RESULTS = $(POWER_PART)/results/asap7/attn_part/base
POWER_TOP_RESULTS = $(POWER_TOP)/results/asap7/berwick_attn/base
POWER_NETLISTS = $(POWER_PART_RESULTS)/6_final.v $(POWER_TOP_RESULTS)/6_final.v
POWER_WINDOWS = busy idle
PARTITIONS = u_part0 u_part1 u_part2 u_part3
POWER_ANALYZE = sta -no_init -no_splash -threads 1 -exit

# Flops start in random states rather than unknown. Registers that the
# workload loads only at the end of a step (the combine unit's and the result
# path's) would otherwise leave half the top's nets unknown over the
# sustained window, and an unknown net records no toggles. Two simulations
# run side by side, with two threads each.
POWER_PLUSARGS ?=
POWER_SIMULATE = $(SIMULATE) -nospecify -initreg random:1 --threads 2 --build-threads 2 --top berwick_attn_tb \
	$(CELL_MODELS) $(POWER)/thresholds.v $(MACRO_MODELS) $(POWER_NETLISTS) \
	model/attn_model_pkg.sv tb/berwick_attn_tb.sv +test=workload +seed=1 $(POWER_PLUSARGS)

.PHONY: check-idle-power power-results
check-idle-power:
	$(MAKE) -j4 power-results
	tests/power/idle_power.py table $(POWER)/berwick_attn.txt $(addprefix $(POWER)/,$(addsuffix .txt,$(PARTITIONS))) \
		> $(POWER)/table.txt; status=$$?; cat $(POWER)/table.txt; exit $$status

power-results: $(POWER)/berwick_attn.txt $(addprefix $(POWER)/,$(addsuffix .txt,$(PARTITIONS)))

# the simulation's command and the layouts read, so that a change of either
# redoes every result
POWER_INPUTS = $(POWER_SIMULATE) $(POWER_PART) $(POWER_TOP)
$(POWER)/inputs.txt: FORCE
	mkdir -p $(POWER)
	echo '$(POWER_INPUTS)' | cmp -s - $@ || echo '$(POWER_INPUTS)' > $@
FORCE:

$(POWER)/thresholds.v: tests/scan/threshold_cells.tcl $(CELL_MODELS)
	mkdir -p $(POWER)
	tclsh tests/scan/threshold_cells.tcl $@ $(CELL_MODELS)

# windows
$(POWER)/windows.txt: $(POWER)/inputs.txt $(POWER)/thresholds.v $(POWER_NETLISTS) $(MACRO_MODELS) \
		model/attn_model_pkg.sv tb/berwick_attn_tb.sv tests/power/idle_power.py
	rm -f $@
	$(POWER_SIMULATE) > $(POWER)/workload.log 2>&1 || (grep -v warning: $(POWER)/workload.log | tail -20; false)
	grep "^FIGURE" $(POWER)/workload.log
	tests/power/idle_power.py windows $(POWER)/workload.log > $@.part
	mv $@.part $@

# one file a window, rewritten only when it changes
$(POWER)/%/window.txt: $(POWER)/windows.txt
	mkdir -p $(POWER)/$*
	grep "^$* " $< | cmp -s - $@ || grep "^$* " $< > $@

# A window's run is cut off at the window's end, which the simulator reports
# as a time-out and exit 1, so its status file is read instead. A new layout
# with the same windows still needs new activity.
$(POWER)/%/activity.saif: $(POWER)/%/window.txt $(POWER_NETLISTS)
	rm -f $@ $(POWER)/$*/status.txt
	set -- $$(cat $<) && test $$# -eq 3 && \
	$(POWER_SIMULATE) --activity $@.part --activity-scope berwick_attn_tb.dut --activity-from $$2 -timeout $$3 \
		--status $(POWER)/$*/status.txt --status-ended > $(POWER)/$*/simulation.log 2>&1; \
	if ! grep -q "^timeout " $(POWER)/$*/status.txt || grep -q "BENCH FAIL" $(POWER)/$*/simulation.log; then \
		grep -v warning: $(POWER)/$*/simulation.log | tail -20; cat $(POWER)/$*/status.txt; exit 1; fi
	mv $@.part $@

# activity by cell pin, one file a level and window
define power_pins
$(POWER)/$(1)/berwick_attn.saif: $(POWER)/$(1)/activity.saif tests/power/pin_activity.py
	tests/power/pin_activity.py $(POWER_TOP_RESULTS)/6_final.v $$< berwick_attn_tb/dut $$@
$(POWER)/$(1)/u_part%.saif: $(POWER)/$(1)/activity.saif tests/power/pin_activity.py
	tests/power/pin_activity.py $(POWER_PART_RESULTS)/6_final.v $$< berwick_attn_tb/dut/u_part$$* $$@
endef
$(foreach window,$(POWER_WINDOWS),$(eval $(call power_pins,$(window))))

.SECONDARY: $(foreach window,$(POWER_WINDOWS),$(addprefix $(POWER)/$(window)/,window.txt activity.saif berwick_attn.saif $(addsuffix .saif,$(PARTITIONS))))

power_activities = $(foreach window,$(POWER_WINDOWS),$(window) $(1) $(2) $(POWER)/$(window)/$(1).saif)

$(POWER)/berwick_attn.txt: $(foreach window,$(POWER_WINDOWS),$(POWER)/$(window)/berwick_attn.saif) tests/power/level_power.tcl \
		$(POWER_TOP_RESULTS)/6_final.spef constraints/berwick_attn.sdc $(POWER_PART)/views/attn_part_typical.lib
	LEVEL=berwick_attn NETLIST=$(POWER_TOP_RESULTS)/6_final.v SPEF=$(POWER_TOP_RESULTS)/6_final.spef \
	SDC=constraints/berwick_attn.sdc PARTITION_LIB=$(POWER_PART)/views/attn_part_typical.lib \
	ACTIVITIES="$(call power_activities,berwick_attn,berwick_attn_tb/dut)" RESULT=$@ \
	$(POWER_ANALYZE) tests/power/level_power.tcl > $(POWER)/berwick_attn.log 2>&1 \
		|| (grep -v "^Warning" $(POWER)/berwick_attn.log | tail -5; false)

$(POWER)/u_part%.txt: $(foreach window,$(POWER_WINDOWS),$(POWER)/$(window)/u_part%.saif) tests/power/level_power.tcl \
		$(POWER_PART_RESULTS)/6_final.spef constraints/attn_part.sdc
	LEVEL=attn_part NETLIST=$(POWER_PART_RESULTS)/6_final.v SPEF=$(POWER_PART_RESULTS)/6_final.spef \
	SDC=constraints/attn_part.sdc ACTIVITIES="$(call power_activities,u_part$*,berwick_attn_tb/dut/u_part$*)" RESULT=$@ \
	$(POWER_ANALYZE) tests/power/level_power.tcl > $(POWER)/u_part$*.log 2>&1 \
		|| (grep -v "^Warning" $(POWER)/u_part$*.log | tail -5; false)

# RTL-only runs of the benches, built by the simulator in its Verilator mode
# with the options of the sign-off bench's build: the latency bench, the
# sign-off bench with the probes and assertions that reach into the design
# (PROBE_DEFINES = -DRTL_PROBES leaves out the park controller's probes), and
# the partition's park bench with the partition alone.
VERILATE = poppy verilate --binary --timing -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps -y tb/models
DESIGN_FILES = $(shell python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))")
BENCH_FILES = $(shell python3 -c "import json; print(' '.join(json.load(open('design.json'))['bench']['files']))")
PARTITION_FILES = $(shell python3 -c "import json; print(' '.join(json.load(open('designs/attn_part.json'))['files']))")
PROBE_CHECKS = tb/sram_capture_check.sv tb/partition_clock_check.sv
LATENCY_BUILD = $(CURDIR)/build/tb/latency
PROBE_BUILD = $(CURDIR)/build/tb/probes
PARTITION_PROBE_BUILD = $(CURDIR)/build/tb/partition_probes
PROBE_DEFINES ?= -DRTL_PROBES -DPARK_PROBES

.PHONY: latency-bench probe-bench partition-probe-bench
latency-bench:
	mkdir -p $(LATENCY_BUILD)
	$(VERILATE) -j 4 -O2 --top-module latency_tb $(DESIGN_FILES) model/attn_model_pkg.sv tests/latency/latency_tb.sv \
		-Mdir $(LATENCY_BUILD) > $(LATENCY_BUILD).log 2>&1 || (grep -E "%Error" $(LATENCY_BUILD).log; false)
	test -x $(LATENCY_BUILD)/Vlatency_tb

probe-bench:
	mkdir -p $(PROBE_BUILD)
	$(VERILATE) -j 4 $(PROBE_DEFINES) --x-initial unique --x-assign unique --output-split-cfuncs 1000 \
		-MAKEFLAGS "OPT_FAST=-O1 OPT_GLOBAL=-O1" --top-module berwick_attn_tb $(DESIGN_FILES) $(BENCH_FILES) \
		$(PROBE_CHECKS) -Mdir $(PROBE_BUILD) > $(PROBE_BUILD).log 2>&1 || (grep -E "%Error" $(PROBE_BUILD).log; false)
	test -x $(PROBE_BUILD)/Vberwick_attn_tb

partition-probe-bench:
	mkdir -p $(PARTITION_PROBE_BUILD)
	$(VERILATE) -j 4 --x-initial unique --x-assign unique --output-split-cfuncs 1000 \
		-MAKEFLAGS "OPT_FAST=-O1 OPT_GLOBAL=-O1" --top-module partition_park_tb $(PARTITION_FILES) model/attn_model_pkg.sv \
		tests/probes/partition_park_tb.sv $(PROBE_CHECKS) -Mdir $(PARTITION_PROBE_BUILD) > $(PARTITION_PROBE_BUILD).log 2>&1 \
		|| (grep -E "%Error" $(PARTITION_PROBE_BUILD).log; false)
	test -x $(PARTITION_PROBE_BUILD)/Vpartition_park_tb

ci-latency: latency-bench
	LATENCY_BUILD=$(LATENCY_BUILD) tests/latency/run.sh
	LATENCY_BUILD=$(LATENCY_BUILD) tests/latency/run.sh +parked

ci-probes: probe-bench partition-probe-bench
	PARTITION_PROBE_BUILD=$(PARTITION_PROBE_BUILD) tests/probes/partition.sh +seed=1
	PROBE_BUILD=$(PROBE_BUILD) tests/probes/run.sh
