# EQUIVALENCE OF THE PARTITION
# The checker refuses inputs behind a symbolic link or in its own working folder, so it runs in the real build
# folder with its inputs one folder below. Scan outputs are taken off both designs and scan_en is held at 0,
# since the chains exist only in the netlist.
QUAD_EQUIV := $(realpath $(BUILD))/lumi_quad/equiv
QUAD_EQUIV_LIBS := $(KIT_LIB_SLOW) $(HIST_SRAM_LIB_SLOW)

.PHONY: equiv-quad equiv-quad-routed
equiv-quad: QUAD_EQUIV_STAGE = 3_3_place_gp
equiv-quad: place-quad equiv-quad-run
equiv-quad-routed: QUAD_EQUIV_STAGE = 6_final
equiv-quad-routed: route-quad equiv-quad-run

.PHONY: equiv-quad-run
equiv-quad-run:
	rm -rf $(QUAD_EQUIV)
	mkdir -p $(QUAD_EQUIV)/in
	NETLIST_INPUT=$(QUAD_RESULTS)/$(QUAD_EQUIV_STAGE).odb NETLIST_OUTPUT=$(QUAD_EQUIV)/in/placed.v \
	    $(PNR_RUN) $(LUMI_ROOT)/flow/common/write_netlist.tcl > $(QUAD_EQUIV)/netlist.log
	tclsh $(LUMI_ROOT)/scripts/remove_output.tcl $(QUAD_EQUIV)/in/placed.v $(QUAD_EQUIV)/in/net.v scan_out
	$(SYNTH_REFERENCE) --top lumi_quad $(addprefix --lib ,$(QUAD_EQUIV_LIBS)) --remove-port scan_out \
	    -o $(QUAD_EQUIV)/in/ref.v --findings $(QUAD_EQUIV)/findings.txt $(QUAD_RTL) > $(QUAD_EQUIV)/ref.log
	{ echo "input_paths:"; \
	  echo "  - ['in/ref.v', 'in/ref.v.boxes']"; \
	  echo "  - ['in/net.v', 'in/ref.v.boxes']"; \
	  echo "verilog_design1_top: lumi_quad"; \
	  echo "verilog_design2_top: lumi_quad"; \
	  echo "liberty_files:"; \
	  for lib in $(QUAD_EQUIV_LIBS); do echo "  - '$$lib'"; done; \
	  echo "mode: replace"; \
	  echo "golden_x: free"; \
	  echo "coarse_cells: true"; \
	  echo "clock: [clk_core]"; \
	  echo "constants: {scan_en: 0}"; \
	  echo "budget_wall_s: 1200"; \
	  echo "report_json: report.json"; \
	  echo "log_file: equiv.log"; } > $(QUAD_EQUIV)/job.yaml
	cd $(QUAD_EQUIV) && $(EQUIV_RUN) job.yaml > run.log 2>&1 || { tail -5 run.log; exit 1; }
	grep -h 'Verdict' $(QUAD_EQUIV)/run.log

# EQUIVALENCE OF THE TOP
# The pads take the kit's Verilog model on both sides, so that the clocks reach the registers through them. The
# checker reads a pad cell as a box and a three-state driver only as a library cell, so the netlist goes through
# the same reference writer as the RTL. The writer leaves every library cell as it stands and makes each pad's
# output enable a kit three-state buffer behind one inverter. That inverter is a word cell, which the checker
# refuses in a netlist, so it is rewritten as an assign.
# The partitions' scan inputs are tied to 0 on both sides, because the stitched chains feed them from the top's
# own flops and a partition reads them only while scan_en is high.
TOP_EQUIV = $(realpath $(BUILD))/checks/equiv/top
TOP_EQUIV_LIBS = $(KIT_LIB_SLOW) $(TOP_SRAM_LIB_SLOW)
TOP_EQUIV_MODELS = $(QUAD_RTL_TOP) $(KIT)/sg13g2_io/verilog/sg13g2_io.v
TOP_EQUIV_REFERENCE = $(SYNTH_REFERENCE) --top lumi_top $(addprefix --lib ,$(TOP_EQUIV_LIBS)) --blackbox lumi_quad \
    --three-state
TOP_EQUIV_TIE = sed -E "s/^( *\.scan_in\().*(\),?)$$/\12'b00\2/"
TOP_EQUIV_INVERTER = awk '$$1 == "\\$$not" {inverter = 1; next} \
    inverter && /^ *\.A\(/ {input = $$0; sub(/^ *\.A\(/, "", input); sub(/\),?$$/, "", input)} \
    inverter && /^ *\.Y\(/ {output = $$0; sub(/^ *\.Y\(/, "", output); sub(/\),?$$/, "", output)} \
    inverter && /^ *\);/ {print "  assign " output " = ~" input ";"; inverter = 0; next} !inverter'

# $(1) netlist, $(2) folder of the check
define top_equiv_job
	test -d "$(realpath $(BUILD))"
	rm -rf $(2)
	mkdir -p $(2)/in $(2)/stage
	$(TOP_EQUIV_REFERENCE) -o $(2)/stage/ref.v --findings $(2)/ref_findings.txt $(TOP_RTL) $(TOP_EQUIV_MODELS) \
	    > $(2)/ref.log 2>&1 || { tail -5 $(2)/ref.log; exit 1; }
	$(TOP_EQUIV_REFERENCE) -o $(2)/stage/net.v --findings $(2)/net_findings.txt $(1) $(TOP_EQUIV_MODELS) \
	    > $(2)/net.log 2>&1 || { tail -5 $(2)/net.log; exit 1; }
	! grep -E '^(x|undriven) ' $(2)/net_findings.txt
	$(TOP_EQUIV_TIE) $(2)/stage/ref.v > $(2)/in/ref.v
	cp $(2)/stage/ref.v.boxes $(2)/in/ref.v.boxes
	$(TOP_EQUIV_INVERTER) $(2)/stage/net.v | $(TOP_EQUIV_TIE) > $(2)/in/net.v
	test $$(grep -c "scan_in(2'b00)" $(2)/in/ref.v) -eq 4 && test $$(grep -c "scan_in(2'b00)" $(2)/in/net.v) -eq 4
	{ echo "input_paths:"; \
	  echo "  - ['in/ref.v', 'in/ref.v.boxes']"; \
	  echo "  - ['in/net.v', 'in/ref.v.boxes']"; \
	  echo "verilog_design1_top: lumi_top"; \
	  echo "verilog_design2_top: lumi_top"; \
	  echo "liberty_files:"; \
	  for lib in $(TOP_EQUIV_LIBS); do echo "  - '$$lib'"; done; \
	  echo "mode: replace"; \
	  echo "golden_x: free"; \
	  echo "coarse_cells: true"; \
	  echo "three_state: logic"; \
	  echo "clock: [clk_core, adc_clk, spi_sck]"; \
	  echo "control_rule: off"; \
	  echo "constants: {scan_en: 0}"; \
	  echo "threads: $(THREADS)"; \
	  echo "budget_wall_s: 1200"; \
	  echo "report_json: report.json"; \
	  echo "log_file: equiv.log"; } > $(2)/job.yaml

endef

.PHONY: equiv-top equiv-top-routed
equiv-top: synth-top
	$(call top_equiv_job,$(TOP_NETLIST),$(TOP_EQUIV)/synth)
	cd $(TOP_EQUIV)/synth && $(EQUIV_RUN) job.yaml > run.log 2>&1 || { tail -5 run.log; exit 1; }
	grep -h 'Verdict' $(TOP_EQUIV)/synth/run.log

equiv-top-routed: route-top
	$(call top_equiv_job,$(TOP_RESULTS)/6_final.v,$(TOP_EQUIV)/routed)
	cd $(TOP_EQUIV)/routed && $(EQUIV_RUN) job.yaml > run.log 2>&1 || { tail -5 run.log; exit 1; }
	grep -h 'Verdict' $(TOP_EQUIV)/routed/run.log

# CHECK ON A BAD NETLIST
# The first NAND2 of the routed netlist becomes a NOR2. Only a difference (exit 1) or no answer (exit 2) counts as
# the check failing, since a refused input would mean that the netlist was never compared.
.PHONY: test-equiv-top
test-equiv-top: route-top
	test -d "$(realpath $(BUILD))"
	mkdir -p $(TOP_EQUIV)
	sed '0,/^ sg13g2_nand2_1 /s// sg13g2_nor2_1 /' $(TOP_RESULTS)/6_final.v > $(TOP_EQUIV)/bad_gate.v
	! cmp -s $(TOP_RESULTS)/6_final.v $(TOP_EQUIV)/bad_gate.v
	$(call top_equiv_job,$(TOP_EQUIV)/bad_gate.v,$(TOP_EQUIV)/bad_gate)
	cd $(TOP_EQUIV)/bad_gate && { status=0; $(EQUIV_RUN) job.yaml > run.log 2>&1 || status=$$?; \
	    test $$status -eq 1 -o $$status -eq 2; }
	grep -h 'Verdict' $(TOP_EQUIV)/bad_gate/run.log
	@echo "test-equiv-top: the check failed on the netlist with one gate changed"
