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

# Equivalence of the flow's last netlist with the RTL. The chains drive scan_out in the
# netlist while the RTL ties it low, so the port is taken off both sides, and the fill,
# decap and tap cells, which have no pins, are dropped from the copy. The register
# names of synthesis survive the flow, so its stage hints serve here too.
final_equiv_dir = $(realpath build)/flow/$(1)/equiv
define equiv_final
	@rm -rf $(final_equiv_dir)
	@mkdir -p $(final_equiv_dir)/in
	@python3 scripts/strip_netlist.py build/flow/$(1)/final.v $(final_equiv_dir)/in/net.v --top $($(1)_TOP) --port scan_out
	@cp -r build/synth/$(1)/stages $(final_equiv_dir)/in/stages
	@$(SYNTH_TOOL) ref --top $($(1)_TOP) $(addprefix --lib ,$(SLOW_LIBS)) $(addprefix --blackbox ,$($(1)_BLACKBOXES)) \
	  --remove-port scan_out -o $(final_equiv_dir)/in/ref.v --findings $(final_equiv_dir)/in/findings.txt \
	  $(call rtl_files,$(1)) > $(final_equiv_dir)/ref.log 2>&1 || { tail -5 $(final_equiv_dir)/ref.log; exit 1; }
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
	  echo "budget_wall_s: 1800"; } > $(final_equiv_dir)/job.yaml
	@cd $(final_equiv_dir) && $(EQUIV) --config job.yaml > equiv.log 2>&1 || { tail -3 equiv.log; exit 1; }
	@grep -m1 'Verdict' $(final_equiv_dir)/equiv.log
endef

# Proof that a mutant of the RTL changes no output of a module, with the mutation given as a
# patch against rtl/, for example
#   make mutant-equiv PATCH=tests/cases/mutant_fold_lower_load.patch TOP=rajgir_tile
# Only exit 0 is a proof, and 2 (no answer) is reported as it stands.
MUTANT_BUDGET ?= 1800
MUTANT_CONTEXT ?=
mutant_equiv_dir ?= $(realpath build)/mutant_equiv/$(basename $(notdir $(PATCH)))-$(TOP)

.PHONY: mutant-equiv
mutant-equiv:
	@test -n "$(PATCH)" -a -n "$(TOP)" || { echo "mutant-equiv needs PATCH and TOP"; exit 1; }
	@$(MAKE) -s --no-print-directory $(SLOW_LIBS)
	@LIBS="$(SLOW_LIBS)" THREADS=$(THREADS) BUDGET=$(MUTANT_BUDGET) CONTEXT="$(MUTANT_CONTEXT)" tools/mutant_equiv.sh $(PATCH) $(TOP) $(mutant_equiv_dir)

# Cells per unit, from a report-only synthesis that keeps every module apart, set against
# the flat count of make synth. The table goes into build/synth_units/units.rst and into
# the specification between its markers.
UNITS_OUT := build/synth_units
UNITS_FLAT ?= build/synth
UNITS_SPEC ?= doc/spec.rst
.PHONY: synth-units
synth-units: synth
	@$(foreach level,tile engine,mkdir -p $(UNITS_OUT)/$(level) && \
	  echo "synthesis by unit: $(level)" && \
	  SYNTH_TOP="$($(level)_TOP)" SYNTH_OUT=$(UNITS_OUT)/$(level) SYNTH_SDC="$($(level)_SDC)" SYNTH_FILES="$(call rtl_files,$(level))" \
	  SYNTH_LIBS="$(SLOW_LIBS)" SYNTH_RESETS="$($(level)_RESETS)" SYNTH_BLACKBOXES="$($(level)_BLACKBOXES)" THREADS=$(THREADS) \
	  TMPDIR=/tmp $(SYNTH_TOOL) tools/synth_units.tcl > $(UNITS_OUT)/$(level)/synth.log 2>&1 \
	  || { tail -20 $(UNITS_OUT)/$(level)/synth.log; exit 1; };)
	@rtl=$$(git log -1 --format=%h -- rtl designs); git diff --quiet HEAD -- rtl designs || rtl="$$rtl with uncommitted changes"; \
	python3 scripts/unit_table.py \
	  --level tile $(tile_TOP) $(UNITS_OUT)/tile/cells.txt $(UNITS_FLAT)/tile/cells_flat.txt \
	  --level engine $(engine_TOP) $(UNITS_OUT)/engine/cells.txt $(UNITS_FLAT)/engine/cells_flat.txt \
	  --container b_feeder --source "synthesis by unit of the RTL at commit $$rtl" \
	  -o $(UNITS_OUT)/units.rst --spec $(UNITS_SPEC)
