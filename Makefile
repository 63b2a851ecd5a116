include tools/flow.mk

# packages first
PART_RTL ?= $(sort $(wildcard rtl/common/*_pkg.sv rtl/part/*_pkg.sv)) \
	$(filter-out %_pkg.sv,$(sort $(wildcard rtl/common/*.sv rtl/part/*.sv)))
TOP_RTL ?= $(sort $(wildcard rtl/common/*_pkg.sv rtl/part/*_pkg.sv rtl/top/*_pkg.sv)) \
	$(filter-out %_pkg.sv,$(sort $(wildcard rtl/common/*.sv rtl/part/*.sv rtl/top/*.sv)))

PART = $(BUILD)/attn_part
TOP = $(BUILD)/berwick_attn
PART_RESULTS = $(PART)/results/asap7/attn_part/base
TOP_RESULTS = $(TOP)/results/asap7/berwick_attn/base

# the partition's abstract is written from its routed database and its parasitics
ABSTRACT_STAGE ?= 6_final
PART_VIEWS = $(PART)/views/attn_part.lef \
	$(foreach corner,slow typical fast,$(PART)/views/attn_part_$(corner).lib)
# the mean clock arrival over the partition's registers, for the top's balance
PART_INSERTION = $(foreach corner,slow typical fast,$(PART)/views/attn_part_$(corner).insertion)

STAGES = synth floorplan place cts route final gds

.PHONY: all abstract clean $(STAGES)
all: gds
$(foreach stage,$(STAGES),$(eval $(stage): $(stage)-attn_part $(stage)-berwick_attn))
abstract: abstract-attn_part

# synthesis, then the netlist and constraints as the layout's first results;
# a new netlist clears every later stage
$(PART)/synth/attn_part.v: $(PART_RTL) constraints/attn_part.sdc tools/synth.tcl
	mkdir -p $(PART)
	$(SYNTHESIZE) attn_part constraints/attn_part.sdc $(PART)/synth -- $(PART_RTL) > $(PART)/synth.log 2>&1 || (tail -20 $(PART)/synth.log; false)
	rm -rf $(PART_RESULTS)
	mkdir -p $(PART_RESULTS)
	cp $@ $(PART_RESULTS)/1_2_yosys.v
	cp constraints/attn_part.sdc $(PART_RESULTS)/1_2_yosys.sdc

$(TOP)/synth/berwick_attn.v: $(TOP_RTL) constraints/berwick_attn.sdc tools/synth.tcl $(PART_VIEWS)
	mkdir -p $(TOP)
	$(SYNTHESIZE) berwick_attn constraints/berwick_attn.sdc $(TOP)/synth attn_part $(PART)/views/attn_part_slow.lib -- $(TOP_RTL) > $(TOP)/synth.log 2>&1 || (tail -20 $(TOP)/synth.log; false)
	rm -rf $(TOP_RESULTS)
	mkdir -p $(TOP_RESULTS)
	cp $@ $(TOP_RESULTS)/1_2_yosys.v
	cp constraints/berwick_attn.sdc $(TOP_RESULTS)/1_2_yosys.sdc

# a saved stage of a level, from the stock flow
$(PART_RESULTS)/%.odb: $(PART)/synth/attn_part.v
	$(call layout,attn_part) $@
$(TOP_RESULTS)/%.odb: $(TOP)/synth/berwick_attn.v
	$(call layout,berwick_attn) $@
# the routed database comes with the final report
$(PART_RESULTS)/6_final.odb: $(PART)/synth/attn_part.v
	$(call layout,attn_part) finish

# the stages of each level
define level_stages
.PHONY: $(addsuffix -$(1),$(STAGES))
synth-$(1): $(BUILD)/$(1)/synth/$(1).v
	$$(call layout,$(1)) synth
floorplan-$(1): synth-$(1)
	$$(call layout,$(1)) floorplan
place-$(1): floorplan-$(1)
	$$(call layout,$(1)) place
cts-$(1): place-$(1)
	$$(call layout,$(1)) cts
route-$(1): cts-$(1)
	$$(call layout,$(1)) route
final-$(1): route-$(1)
	$$(call layout,$(1)) finish
gds-$(1): final-$(1)
endef
$(eval $(call level_stages,attn_part))
$(eval $(call level_stages,berwick_attn))

# the top's layout takes in the partition's
final-berwick_attn: final-attn_part

# The partition's views: its LEF, and a Liberty view per corner, each in a
# session of its own, since with several corners loaded every view would get
# the slow corner's clock to output.
.PHONY: abstract-attn_part
abstract-attn_part: $(PART_VIEWS)
$(PART_VIEWS) $(PART_INSERTION) &: $(PART_RESULTS)/$(ABSTRACT_STAGE).odb flow/scripts/abstract.tcl constraints/attn_part.sdc
	mkdir -p $(PART)/views
	for corner in fast typical slow; do \
		$(call layout,attn_part) CORNERS=$$corner ABSTRACT_STAGE=$(ABSTRACT_STAGE) TIMING_VIEW=1 INSERTION_VIEW=1 VIEWS=$(PART)/views \
			RUN_SCRIPT=$(CURDIR)/flow/scripts/abstract.tcl RUN_LOG_NAME_STEM=abstract_$$corner run || exit 1; \
	done

# floorplan and scan targets, held on DEF copies of the floorplan and the placement
OPENROAD ?= openroad -exit -no_init
define level_copies
$(BUILD)/$(1)/floorplan.def: $(BUILD)/$(1)/results/asap7/$(1)/base/2_floorplan.odb
	ODB=$$< DEF=$$@ $$(SESSION) flow/scripts/write_def.tcl > $$@.log
$(BUILD)/$(1)/placed.def: $(BUILD)/$(1)/results/asap7/$(1)/base/3_place.odb
	ODB=$$< DEF=$$@ $$(SESSION) flow/scripts/write_def.tcl > $$@.log
endef
$(eval $(call level_copies,attn_part))
$(eval $(call level_copies,berwick_attn))

.PHONY: check-floorplan check-floorplan-attn_part check-floorplan-berwick_attn
check-floorplan: check-floorplan-attn_part check-floorplan-berwick_attn
check-floorplan-attn_part: $(PART)/floorplan.def $(PART)/placed.def
	LEVEL=attn_part STAGE=floorplan DEF=$(PART)/floorplan.def $(OPENROAD) tests/floorplan/check_floorplan.tcl
	LEVEL=attn_part STAGE=placed DEF=$(PART)/placed.def $(OPENROAD) tests/floorplan/check_floorplan.tcl
check-floorplan-berwick_attn: $(TOP)/floorplan.def $(TOP)/placed.def
	LEVEL=berwick_attn STAGE=floorplan DEF=$(TOP)/floorplan.def PARTITION_LEF=$(PART)/views/attn_part.lef $(OPENROAD) tests/floorplan/check_floorplan.tcl
	LEVEL=berwick_attn STAGE=placed DEF=$(TOP)/placed.def PARTITION_LEF=$(PART)/views/attn_part.lef $(OPENROAD) tests/floorplan/check_floorplan.tcl

clean:
	rm -rf $(BUILD)

# continuous integration: each level's function checks beside the layout, then
# the checks that read the layout. A check that fails and is not listed in
# signoff/pending fails the run.
CI = build/ci

.PHONY: ci ci-function ci-function-attn_part ci-function-berwick_attn ci-latency ci-probes ci-layout ci-layout-serial
ci:
	$(MAKE) -j3 ci-function ci-latency ci-probes ci-layout-serial

# one sign-off run at a time: two at once clash over their working files
ci-function:
	$(MAKE) -j1 ci-function-attn_part ci-function-berwick_attn

# the layout's stages follow each other, and the top's synthesis needs the
# partition's views
ci-layout-serial:
	$(MAKE) -j1 ci-layout

ci-function-attn_part:
	signoff run signoff/attn_part.toml --only lock,design,bench,mutants,coverage -j 4 --out $(CI)/attn_part

ci-function-berwick_attn:
	signoff run signoff/berwick_attn.toml --only lock,design,bench,mutants,coverage -j 5 --out $(CI)/berwick_attn

# ci-latency and ci-probes, in tools/checks.mk, build the latency bench and the
# bench with the probes that read or set state inside the RTL, which sign-off's
# bench may not reach, and run them

ci-layout: gds abstract $(PART)/placed.def $(TOP)/placed.def
	signoff run signoff/attn_part.toml --early $(PART)/placed.def -j 4 --out $(CI)/early_attn_part
	signoff run signoff/berwick_attn.toml --early $(TOP)/placed.def -j 4 --out $(CI)/early_berwick_attn
	$(MAKE) check-floorplan
	$(MAKE) check-flow check-equivalence check-scan check-reset check-latency-final

# Sign-off: both levels from a clean checkout to GDS, the sign-off command on
# each, one whole run at a time, and the project's own checks beside the
# top's run, which needs the partition's report; the drop sum reads both
# reports and comes last. Every part runs, and the target fails if any part
# failed.
SIGNOFF_JOBS ?= 4
OWN_CHECKS = check-floorplan check-flow check-equivalence check-scan check-reset check-flat-timing check-vt \
	check-clocks check-latency-final check-idle-power

.PHONY: signoff signoff-attn_part signoff-berwick_attn signoff-top-and-checks own-checks
signoff:
	$(MAKE) all abstract
	$(MAKE) -k signoff-attn_part; status=$$?; \
	$(MAKE) -k -j2 signoff-top-and-checks || status=1; \
	$(MAKE) check-ir-sum || status=1; \
	exit $$status

signoff-top-and-checks: signoff-berwick_attn own-checks

signoff-attn_part signoff-berwick_attn: signoff-%:
	signoff run signoff/$*.toml -j $(SIGNOFF_JOBS)

own-checks:
	$(MAKE) -k -j1 $(OWN_CHECKS)

# the README's pictures, memories and pins from each level's routed DEF; the
# top's partitions are drawn with the memories of the partition's own DEF
doc/images/berwick_attn.png: $(TOP_RESULTS)/6_final.def $(PART_RESULTS)/6_final.def flow/scripts/layout_picture.py
	klayout -zz -rd def_file=$< -rd part_def=$(PART_RESULTS)/6_final.def -rd lef=$(PLATFORM_DIR)/lef -rd png=$@ -r flow/scripts/layout_picture.py
doc/images/attn_part.png: $(PART_RESULTS)/6_final.def flow/scripts/layout_picture.py
	klayout -zz -rd def_file=$< -rd part_def= -rd lef=$(PLATFORM_DIR)/lef -rd png=$@ -r flow/scripts/layout_picture.py

# flat timing of both levels, the partitions flat in the top, one mode and
# corner a session; a negative slack fails unless tests/timing/known.txt names it
TIMING = build/timing
# The place-and-route tool's own timer read a partition's multiplier paths
# 25 ps worse than the sign-off timer does, so flat timing uses the latter.
STA ?= sta -no_init -no_splash -threads 4 -exit
FLAT_RUNS = func_slow func_fast shift_slow shift_fast

.PHONY: check-flat-timing $(addprefix check-flat-timing-,$(FLAT_RUNS))
check-flat-timing: $(addprefix check-flat-timing-,$(FLAT_RUNS))

$(addprefix check-flat-timing-,$(FLAT_RUNS)): check-flat-timing-%:
	mkdir -p $(TIMING)
	rm -f $(TIMING)/flat_$*.txt $(TIMING)/flat_$*.rpt
	SIGNOFF_MODE=$(word 1,$(subst _, ,$*)) CORNER=$(word 2,$(subst _, ,$*)) \
	PART_RESULTS=$(PART_RESULTS) TOP_RESULTS=$(TOP_RESULTS) TOP_SDC=constraints/berwick_attn.sdc \
	KNOWN=tests/timing/known.txt TIMING_DIR=$(TIMING) \
	$(STA) tests/timing/flat_timing.tcl > $(TIMING)/flat_$*.log 2>&1; \
	status=$$?; cat $(TIMING)/flat_$*.txt 2> /dev/null; grep -v "^Warning" $(TIMING)/flat_$*.log | tail -n 1; exit $$status

# SLVT share of each level's final netlist
.PHONY: check-vt
check-vt:
	tests/timing/vt_share.py attn_part $(PART_RESULTS)/6_final.v berwick_attn $(TOP_RESULTS)/6_final.v

# the bus plan's routes and layers, from the routed top
.PHONY: bus-routes
bus-routes: $(TOP_RESULTS)/6_final.def
	mkdir -p $(TIMING)
	DEF=$< PARTITION_LEF=$(PART)/views/attn_part.lef $(OPENROAD) flow/scripts/bus_routes.tcl > $(TIMING)/bus_routes.log 2>&1 || (tail -5 $(TIMING)/bus_routes.log; false)
	grep -v "^\[" $(TIMING)/bus_routes.log | sed -n '/^layers/,$$p' | tee $(TIMING)/bus_routes.txt

include tools/checks.mk

# the flow's own results at each level: constraints that match nothing,
# unconstrained endpoints, macros, supplies, unrouted nets, and router
# violations or negative slack that the pending list does not name
.PHONY: check-flow check-flow-attn_part check-flow-berwick_attn
check-flow: check-flow-attn_part check-flow-berwick_attn
check-flow-attn_part check-flow-berwick_attn: check-flow-%:
	mkdir -p $(CHECKS)
	SIGNOFF_MODE=func $(call layout,$*) PENDING=$(CURDIR)/signoff/pending RUN_SCRIPT=$(CURDIR)/tests/flow/check_results.tcl \
		RUN_LOG_NAME_STEM=check_results run > $(CHECKS)/flow_$*.log 2>&1; status=$$?; \
	grep "^check:" $(CHECKS)/flow_$*.log; \
	if sed -n '/^check: sdc begin/,/^check: sdc end/p' $(CHECKS)/flow_$*.log | grep WARNING | grep -v STA-1122; then \
		echo "check: FAIL sdc: constraints that match nothing"; exit 1; fi; \
	grep -q "^check: done" $(CHECKS)/flow_$*.log && exit $$status

# static drop of both levels, added per rail against the whole 3%
IR_PART_REPORT ?= build/signoff/attn_part/report.json
IR_TOP_REPORT ?= build/signoff/berwick_attn/report.json
IR_TOP_NAME ?= berwick_attn
IR_CASES = tests/cases/ir_sum

# the figures that the sign-off command's record check compares against,
# from both levels' whole runs
.PHONY: record-figures
record-figures:
	flow/scripts/record_figures.py runs/signoff.csv attn_part=$(IR_PART_REPORT) berwick_attn=$(IR_TOP_REPORT)

.PHONY: check-ir-sum test-ir-sum
check-ir-sum:
	tests/ir/ir_sum.py attn_part $(IR_PART_REPORT) $(IR_TOP_NAME) $(IR_TOP_REPORT)

# the sum on reports written by hand: the first pair passes, and each top
# report after it, a missing one too, must fail, as must a swapped pair
test-ir-sum:
	tests/ir/ir_sum.py attn_part $(IR_CASES)/attn_part.json berwick_attn $(IR_CASES)/berwick_attn.json
	for case in over no_rail unread error missing; do \
		! tests/ir/ir_sum.py attn_part $(IR_CASES)/attn_part.json berwick_attn $(IR_CASES)/berwick_attn_$$case.json || exit 1; \
	done
	! tests/ir/ir_sum.py attn_part $(IR_CASES)/berwick_attn.json berwick_attn $(IR_CASES)/berwick_attn.json

# clock arrival at the port registers and utilization of each routed level,
# one corner a session
CLOCK_CHECKS = build/irclock
CLOCKS_PART_RESULTS ?= $(PART_RESULTS)
CLOCKS_TOP_RESULTS ?= $(TOP_RESULTS)
CLOCKS_PART_VIEWS ?= $(PART)/views
CLOCK_RUNS = attn_part-slow attn_part-fast berwick_attn-slow berwick_attn-fast

.PHONY: check-clocks $(addprefix check-clocks-,$(CLOCK_RUNS))
check-clocks: $(addprefix check-clocks-,$(CLOCK_RUNS))

$(addprefix check-clocks-,$(CLOCK_RUNS)): check-clocks-%:
	mkdir -p $(CLOCK_CHECKS)
	rm -f $(CLOCK_CHECKS)/clocks_$*.txt
	level=$(word 1,$(subst -, ,$*)) corner=$(word 2,$(subst -, ,$*)) && \
	LEVEL=$$level CORNER=$$corner SIGNOFF_MODE=func SDC=constraints/$$level.sdc \
	RESULTS=$(if $(filter attn_part-%,$*),$(CLOCKS_PART_RESULTS),$(CLOCKS_TOP_RESULTS)) \
	PART_VIEWS=$(CLOCKS_PART_VIEWS) REPORT=$(CLOCK_CHECKS)/clocks_$*.txt \
	$(SESSION) tests/clock/clocks.tcl > $(CLOCK_CHECKS)/clocks_$*.log 2>&1; \
	status=$$?; cat $(CLOCK_CHECKS)/clocks_$*.txt 2> /dev/null; \
	grep -E "^(clocks |Error)" $(CLOCK_CHECKS)/clocks_$*.log | tail -n 1; \
	test $$status -eq 0 && grep -q "^clocks .*: PASS$$" $(CLOCK_CHECKS)/clocks_$*.log

# Cells and area by unit, from a synthesis of each level that keeps its
# modules apart, written into the specification's table
UNITS = build/units
UNITS_PART_VIEW ?= $(PART)/views/attn_part_slow.lib

.PHONY: unit-sizes
unit-sizes: $(UNITS)/attn_part/attn_part.v $(UNITS)/berwick_attn/berwick_attn.v flow/scripts/unit_sizes.py
	flow/scripts/unit_sizes.py doc/specification.rst $$(git rev-parse --short HEAD) \
		attn_part $(UNITS)/attn_part/attn_part.v $(PART)/synth/cells.txt \
		berwick_attn $(UNITS)/berwick_attn/berwick_attn.v $(TOP)/synth/cells.txt

$(UNITS)/attn_part/attn_part.v: $(PART_RTL) constraints/attn_part.sdc tools/unit_sizes.tcl
	mkdir -p $(UNITS)
	$(SYNTHESIZE_UNITS) attn_part constraints/attn_part.sdc $(UNITS)/attn_part -- $(PART_RTL) \
		> $(UNITS)/attn_part.log 2>&1 || (tail -20 $(UNITS)/attn_part.log; false)

$(UNITS)/berwick_attn/berwick_attn.v: $(TOP_RTL) constraints/berwick_attn.sdc tools/unit_sizes.tcl $(UNITS_PART_VIEW)
	mkdir -p $(UNITS)
	$(SYNTHESIZE_UNITS) berwick_attn constraints/berwick_attn.sdc $(UNITS)/berwick_attn attn_part $(UNITS_PART_VIEW) \
		-- $(TOP_RTL) > $(UNITS)/berwick_attn.log 2>&1 || (tail -20 $(UNITS)/berwick_attn.log; false)

# Hand-off views of each level from its final database: GDS, LEF, netlist,
# Liberty and SPEF per corner, and the SDC of each mode. The partition's LEF
# and Liberty are copies of the abstract that the top's layout and sign-off
# read, and the top's Liberty is written the same way, one session a corner.
# The kit's extraction rules hold one corner, so every corner's SPEF is the
# flow's one extraction.
VIEWS = build/views
VIEW_CORNERS = slow typical fast
VIEW_MODES = func shift
view_files = $(addprefix $(VIEWS)/$(1)/$(1),.gds .lef .v $(foreach corner,$(VIEW_CORNERS),_$(corner).lib _$(corner).spef) \
	$(foreach mode,$(VIEW_MODES),_$(mode).sdc))

.PHONY: views views-attn_part views-berwick_attn
views: views-attn_part views-berwick_attn
views-attn_part: $(call view_files,attn_part)
views-berwick_attn: $(call view_files,berwick_attn)

# GDS, netlist, SPEF and the modes' SDC of a level: level, results, cells that
# the GDS must hold with content
define level_views
$(VIEWS)/$(1)/$(1).gds: $(2)/6_final.gds flow/scripts/check_gds.py
	mkdir -p $$(@D)
	klayout -zz -rd gds=$$< -rd top=$(1) -rd cells="$(3)" -r flow/scripts/check_gds.py > $$@.log 2>&1 || (cat $$@.log; false)
	cat $$@.log
	cp $$< $$@
$(VIEWS)/$(1)/$(1).v: $(2)/6_final.v
	mkdir -p $$(@D)
	cp $$< $$@
$(VIEWS)/$(1)/$(1)_%.spef: $(2)/6_final.spef
	mkdir -p $$(@D)
	cp $$< $$@
$(VIEWS)/$(1)/$(1)_%.sdc: $(2)/6_final.odb $(2)/6_final.spef constraints/$(1).sdc flow/scripts/mode_sdc.tcl
	mkdir -p $$(@D)
	$$(call layout,$(1)) MODE=$$* SDC_OUT=$(CURDIR)/$$@ RUN_SCRIPT=$(CURDIR)/flow/scripts/mode_sdc.tcl \
		RUN_LOG_NAME_STEM=sdc_$$* run > $$@.log 2>&1 || (tail -20 $$@.log; false)
	test -s $$@
endef
$(eval $(call level_views,attn_part,$(PART_RESULTS),))
$(eval $(call level_views,berwick_attn,$(TOP_RESULTS),attn_part))

$(addprefix $(VIEWS)/attn_part/,$(notdir $(PART_VIEWS))): $(VIEWS)/attn_part/%: $(PART)/views/%
	mkdir -p $(@D)
	cp $< $@

TOP_VIEWS = $(VIEWS)/berwick_attn/berwick_attn.lef $(foreach corner,$(VIEW_CORNERS),$(VIEWS)/berwick_attn/berwick_attn_$(corner).lib)
$(TOP_VIEWS) &: $(TOP_RESULTS)/6_final.odb $(TOP_RESULTS)/6_final.spef flow/scripts/abstract.tcl constraints/berwick_attn.sdc $(PART_VIEWS)
	mkdir -p $(VIEWS)/berwick_attn
	for corner in $(VIEW_CORNERS); do \
		$(call layout,berwick_attn) CORNERS=$$corner ABSTRACT_STAGE=6_final TIMING_VIEW=1 VIEWS=$(CURDIR)/$(VIEWS)/berwick_attn \
			RUN_SCRIPT=$(CURDIR)/flow/scripts/abstract.tcl RUN_LOG_NAME_STEM=abstract_$$corner run \
			> $(VIEWS)/berwick_attn/abstract_$$corner.log 2>&1 || (tail -20 $(VIEWS)/berwick_attn/abstract_$$corner.log; exit 1) || exit 1; \
	done

# Figures of the integration notes: pins from the views' LEF, analyses from
# the sign-off reports and the project's own checks, and the partitions'
# budget slack from flat timing. Each reads the last run's reports as they
# stand, and a missing report fails.
ANALYSIS_RUN ?= Fourth layout and whole sign-off runs

.PHONY: pin-table analysis-figures
pin-table: $(VIEWS)/attn_part/attn_part.lef $(VIEWS)/berwick_attn/berwick_attn.lef flow/scripts/pin_groups.py
	flow/scripts/pin_groups.py doc/integration.rst pins attn_part $(word 1,$^) berwick_attn $(word 2,$^)

analysis-figures:
	flow/scripts/analysis_figures.py doc/integration.rst --run "$(ANALYSIS_RUN)" \
		--part-report $(IR_PART_REPORT) --top-report $(IR_TOP_REPORT) \
		--part-clocks $(CLOCK_CHECKS)/clocks_attn_part-slow.txt $(CLOCK_CHECKS)/clocks_attn_part-fast.txt \
		--top-clocks $(CLOCK_CHECKS)/clocks_berwick_attn-slow.txt $(CLOCK_CHECKS)/clocks_berwick_attn-fast.txt \
		--idle $(POWER)/table.txt --part-netlist $(PART_RESULTS)/6_final.v --top-netlist $(TOP_RESULTS)/6_final.v \
		--flat $(TIMING)/flat_func_slow.txt $(TIMING)/flat_func_fast.txt

# The views read back: each level's netlist linked to the kit's cells and,
# at the top, the partition's Liberty, with its SPEF and a mode's SDC. A
# constraint that matches nothing or a negative slack fails.
VIEW_CHECKS = $(foreach level,attn_part berwick_attn,$(level)-func-slow $(level)-func-fast $(level)-shift-typical)
VIEW_STA ?= sta -no_init -no_splash -threads 3 -exit

.PHONY: check-views $(addprefix check-views-,$(VIEW_CHECKS))
check-views: $(addprefix check-views-,$(VIEW_CHECKS))

$(addprefix check-views-,$(VIEW_CHECKS)): check-views-%:
	words="$(subst -, ,$*)" && set -- $$words && \
	LEVEL=$$1 MODE=$$2 CORNER=$$3 VIEWS=$(VIEWS) $(VIEW_STA) tests/views/read_views.tcl > $(VIEWS)/check_$*.log 2>&1; \
	status=$$?; grep "^views " $(VIEWS)/check_$*.log; \
	if grep "^Warning.*\.sdc" $(VIEWS)/check_$*.log; then echo "views $*: FAIL, constraints that match nothing"; exit 1; fi; \
	test $$status -eq 0 && grep -q "^views .*: PASS$$" $(VIEWS)/check_$*.log
