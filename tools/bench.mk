# testbench binaries for runs too long for the sign-off bench list, built by the
# simulator in its Verilator mode with the options that the sign-off bench uses
BENCH_BUILD := build/bench

bench_top = $(shell python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["bench"]["top"])' designs/$(1).json)
bench_files = $(shell python3 -c 'import json, sys; d = json.load(open(sys.argv[1])); print(" ".join(d["files"] + d["bench"]["files"]))' designs/$(1).json)

define bench_build
$(BENCH_BUILD)/$(1)/bench: designs/$(1).json $(BENCH_MODELS) $(call bench_files,$(1))
	@rm -rf $$(@D)
	@mkdir -p $$(@D)
	@echo "bench build: $(1)"
	@$$(SIM) verilate --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
	  -Wno-TIMESCALEMOD -Wno-ZERODLY --x-initial unique --x-assign unique -j $$(THREADS) \
	  --Mdir $$(@D) --top-module $(call bench_top,$(1)) -o bench -Itb -Irtl \
	  $(BENCH_MODELS) $(call bench_files,$(1)) > $(BENCH_BUILD)/$(1).build.log 2>&1 \
	  || { tail -20 $(BENCH_BUILD)/$(1).build.log; exit 1; }
endef

$(foreach level,$(BENCH_LEVELS),$(eval $(call bench_build,$(level))))
