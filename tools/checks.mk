CHECKS = $(CURDIR)/build/checks

# equivalence of each level's last netlist with its RTL
EQUIVALENCE = tclsh tools/equivalence.tcl
PART_NETLIST ?= $(PART_RESULTS)/6_final.v
TOP_NETLIST ?= $(TOP_RESULTS)/6_final.v

.PHONY: eqcheck eqcheck-attn_part eqcheck-berwick_attn eqcheck-synth eqcheck-synth-attn_part eqcheck-synth-berwick_attn
eqcheck: eqcheck-attn_part eqcheck-berwick_attn
eqcheck-synth: eqcheck-synth-attn_part eqcheck-synth-berwick_attn

part_equivalence = $(EQUIVALENCE) level=attn_part netlist=$(1) stages=$(PART)/synth/stages \
	clocks=core_clk work=$(CHECKS)/equivalence/$(2) -- $(PART_RTL)

# The partitions are black boxes at the top. The result buffer reads past its
# third entry only from states that reset never reaches, where the RTL gives x
# and the netlist any value.
top_equivalence = $(EQUIVALENCE) level=berwick_attn netlist=$(1) stages=$(TOP)/synth/stages \
	"clocks=core_clk hclk" blackbox=attn_part view=$(PART)/views/attn_part_slow.lib golden_x=dont_care \
	work=$(CHECKS)/equivalence/$(2) -- $(TOP_RTL)

eqcheck-attn_part:
	$(call part_equivalence,$(PART_NETLIST),attn_part)
eqcheck-berwick_attn:
	$(call top_equivalence,$(TOP_NETLIST),berwick_attn)
eqcheck-synth-attn_part:
	$(call part_equivalence,$(PART)/synth/attn_part.v,attn_part_synth)
eqcheck-synth-berwick_attn:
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
