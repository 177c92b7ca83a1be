# synthesis
SYNTH_TOOL ?= gatesyn
SYNTH = TMPDIR=/tmp $(SYNTH_TOOL) tools/synth.tcl

# the router
PNR ?= laypnr

# the simulator
SIM ?= poppy

# equivalence checking
EQUIV ?= eqcheck

# Equivalence of a synthesized level with its RTL. The checker refuses paths through
# links and inputs in its working folder, so it runs in the real build folder with its
# inputs one folder below.
equiv_dir = $(realpath build)/synth/$(1)/equiv
define equiv_synth
	@rm -rf $(equiv_dir)
	@mkdir -p $(equiv_dir)/in
	@cp build/synth/$(1)/synth.v $(equiv_dir)/in/net.v
	@cp -r build/synth/$(1)/stages $(equiv_dir)/in/stages
	@$(SYNTH_TOOL) ref --top $($(1)_TOP) $(addprefix --lib ,$(SLOW_LIBS)) $(addprefix --blackbox ,$($(1)_BLACKBOXES)) \
	  -o $(equiv_dir)/in/ref.v --findings $(equiv_dir)/in/findings.txt $(call rtl_files,$(1)) > $(equiv_dir)/ref.log 2>&1 \
	  || { tail -5 $(equiv_dir)/ref.log; exit 1; }
	@{ echo "input_paths:"; \
	  echo "  - ['in/ref.v', 'in/ref.v.boxes']"; \
	  echo "  - ['in/net.v', 'in/ref.v.boxes']"; \
	  echo "verilog_design1_top: '$($(1)_TOP)'"; \
	  echo "verilog_design2_top: '$($(1)_TOP)'"; \
	  echo "liberty_files:"; \
	  for lib in $(realpath $(SLOW_LIBS)); do echo "  - '$$lib'"; done; \
	  echo "mode: replace"; \
	  echo "golden_x: dont_care"; \
	  echo "coarse_cells: true"; \
	  echo "clock: [$(subst $(eval) ,$(comma) ,$(foreach clock,$($(1)_CLOCKS),'$(clock)'))]"; \
	  $(if $(word 2,$($(1)_CLOCKS)),echo "control_rule: off";) \
	  echo "hints: ['in/stages']"; \
	  echo "constants: {scan_en: 0}"; \
	  echo "budget_wall_s: 1800"; } > $(equiv_dir)/job.yaml
	@cd $(equiv_dir) && $(EQUIV) --config job.yaml > equiv.log 2>&1 || { tail -3 equiv.log; exit 1; }
	@grep -m1 'Verdict' $(equiv_dir)/equiv.log
endef
comma := ,
