# Downlink U-plane receiver: build, test and release runs

BUILD   ?= build
BLOCKS  ?= 136
SEEDS   ?= 1 2 3 4
RELEASE_SEED ?= 1
PLACEMENT ?= runs/placement.png
PYTHON  ?= python3
JOBS    ?= 8

CORE_SRC := rtl/core/dlrx_pkg.sv $(sort $(wildcard rtl/core/cells/*.sv)) \
            $(sort $(filter-out rtl/core/dlrx_pkg.sv,$(wildcard rtl/core/*.sv)))
FPGA_SRC := $(sort $(wildcard rtl/fpga/*.sv))
SIM_SRC  := $(sort $(wildcard rtl/sim/*.sv))

.PHONY: test lint unit model-test pins cases testbench sim synth resets pack faults flow-checks bench bench-full model ooc pnr pnr-b128 full release-sims clean

# continuous integration, in three lanes side by side: synthesis with the
# short checks, the order case and the random seeds of CI on two jobs, the
# unit tests and the short cases on the other jobs, and the testbench models,
# the bench tools and the planted faults
SIM_JOBS := $(shell expr $(JOBS) - 1 \| 1)

test:
	@MAKE="$(MAKE)" LOGS="$(BUILD)/test" sh scripts/run_targets.sh \
	  "lint model-test pins flow-checks synth resets pack order regress-ci JOBS=2" "unit sim JOBS=$(SIM_JOBS)" \
	  "testbench bench faults JOBS=$(SIM_JOBS)"

lint:
	@echo "lint: verilator -Wall on core and FPGA top level"
	verilator --lint-only -Wall rtl/lint.vlt $(CORE_SRC) --top-module dlrx_core -GBLOCKS=128
	verilator --lint-only -Wall rtl/lint.vlt $(CORE_SRC) --top-module dlrx_core -GBLOCKS=136
	verilator --lint-only -Wall -Wno-DECLFILENAME rtl/lint.vlt $(SIM_SRC) $(CORE_SRC) $(FPGA_SRC) --top-module dlrx_top -GBLOCKS=$(BLOCKS)

unit:
	JOBS=$(JOBS) bash tests/unit/run_all.sh $(abspath $(BUILD))/unit

model-test:
	PYTHONPATH=model $(PYTHON) -m pytest -q tests/model

pins:
	$(PYTHON) scripts/pin_plan.py --check constraints/dlrx.lpf
	sh tests/pin_check/run.sh

cases:
	PYTHONPATH=model $(PYTHON) model/gen_cases.py --out $(BUILD)/cases --blocks $(BLOCKS)

# One Verilator model per build variant serves the short cases and the bench
# tests. Only the recipes of sim, testbench and bench name the folder, so that
# the copies of the planted faults never build into it.
MODELS = $(abspath $(BUILD))/tb
TESTBENCH_JOBS ?= 4
unexport DLRX_MODELS

testbench:
	$(PYTHON) -m pytest -q -p no:cacheprovider tests/tb/test_model_builds.py
	$(PYTHON) tests/tb/run_cases.py --build $(BUILD)/tb --cases $(BUILD)/tb/cases --models $(MODELS) --generate \
	  --blocks $(BLOCKS) --set short --build-only --jobs $(TESTBENCH_JOBS)

sim: cases
	$(PYTHON) tests/tb/run_cases.py --build $(BUILD)/sim --cases $(BUILD)/cases --models $(MODELS) --blocks $(BLOCKS) --set short --jobs $(JOBS)
	DLRX_MODELS=$(MODELS) PYTHON=$(PYTHON) sh tests/tb/moves_window_check.sh $(BUILD)/sim $(BUILD)/cases $(BLOCKS)

synth:
	sh flow/synth.sh $(BUILD)/synth $(BLOCKS)

# reset crossings of the synthesized design against their listed reasons
resets: synth
	$(PYTHON) flow/reset_crossings.py $(BUILD)/synth/dlrx_top.json --accepted flow/reset_crossings.tsv \
	  --table $(BUILD)/synth/reset_crossings.md

pack: synth
	sh flow/pack.sh $(BUILD)/synth

faults:
	$(PYTHON) scripts/plant_faults.py --table tests/faults/faults.tsv --build $(BUILD)/faults --jobs $(JOBS)

flow-checks:
	sh tests/flow_checks/run.sh $(abspath $(BUILD))/flow_checks

# bench tools, each folder in a pytest run of its own
BENCH_AREAS := host trace output export spec

bench:
	@BUILD="$(abspath $(BUILD))" DLRX_MODELS=$(MODELS) PYTHON="$(PYTHON)" sh scripts/run_bench_tests.sh $(BENCH_AREAS)

# the folders that hold tests marked full
BENCH_FULL_AREAS := output

bench-full:
	@BUILD="$(abspath $(BUILD))" DLRX_MODELS=$(MODELS) PYTHON="$(PYTHON)" BENCH_MARK=full sh scripts/run_bench_tests.sh $(BENCH_FULL_AREAS)

# arrival-order case: one seeded section set sent in several orders, the
# symbol of every order compared bit for bit with the others and the model
ORDER_SEED ?= 1

.PHONY: order
order:
	PYTHONPATH=model $(PYTHON) model/order_case.py --out $(BUILD)/order/recipes --seed $(ORDER_SEED) --blocks $(BLOCKS) --plant
	DLRX_MODELS=$(MODELS) $(PYTHON) tests/tb/order_check.py --recipes $(BUILD)/order/recipes --work $(BUILD)/order \
	  --build $(BUILD)/order/sim --blocks $(BLOCKS) --jobs $(JOBS)

# protocol models, outside continuous integration
-include model/murphi/murphi.mk

# release runs, outside continuous integration
ooc:
	sh flow/ooc_all.sh $(BUILD)/ooc $(BLOCKS)

pnr: synth resets
	rm -rf $(addprefix $(BUILD)/pnr/seed,$(SEEDS))
	@started=""; \
	for seed in $(SEEDS); do \
	  sh flow/pnr.sh $(BUILD)/synth $(BUILD)/pnr/seed$$seed $$seed & started="$$started $$seed:$$!"; \
	done; \
	failed=""; \
	for job in $$started; do wait $${job#*:} || failed="$$failed seed$${job%%:*}"; done; \
	summary=""; \
	$(PYTHON) flow/timing_summary.py --release $(RELEASE_SEED) $(BUILD)/pnr $(SEEDS) || summary=" summary"; \
	$(PYTHON) flow/placement_png.py $(BUILD)/pnr/seed$(RELEASE_SEED)/routed.json $(PLACEMENT) || summary="$$summary placement"; \
	case " $$failed " in *" seed$(RELEASE_SEED) "*) summary="$$summary release seed$(RELEASE_SEED)";; esac; \
	if [ -n "$$summary" ]; then echo "pnr: failed:$$summary (seeds that failed:$$failed)"; exit 1; fi; \
	[ -z "$$failed" ] || echo "pnr: release rule met; seeds that failed a check:$$failed"

# the grid of 128 blocks, placed and routed in a build folder of its own with
# the same pass rule, its placement picture left in that folder
pnr-b128:
	$(MAKE) pnr BLOCKS=128 BUILD=$(BUILD)/b128 PLACEMENT=$(abspath $(BUILD))/b128/placement.png

# random regression at the build's grid size, outside continuous integration;
# JOBS is 12 here unless you set it
.PHONY: regress regress-ci
REGRESS_JOBS = $(if $(filter file,$(origin JOBS)),12,$(JOBS))

regress:
	$(PYTHON) scripts/regress.py --build $(BUILD)/regress --blocks $(BLOCKS) --jobs $(REGRESS_JOBS)

regress-ci:
	DLRX_MODELS=$(MODELS) $(PYTHON) scripts/regress.py --build $(BUILD)/regress-ci --blocks $(BLOCKS) \
	  --jobs $(REGRESS_JOBS) --ci

# every release stage in turn, each run even after one before it failed, so
# that a release run reports every result; fails when any stage failed. The
# 128-block place and route has its own build folder and runs beside them.
full:
	@MAKE="$(MAKE)" LOGS="$(BUILD)/full" sh scripts/run_targets.sh "test model ooc pnr bench-full release-sims" "pnr-b128"

release-sims:
	$(PYTHON) tests/tb/run_cases.py --build $(BUILD)/rate --cases $(BUILD)/rate/cases --blocks $(BLOCKS) --set rate --generate
	$(PYTHON) flow/rate_summary.py $(BUILD)/rate/cases $(BUILD)/rate/logs
	sh tests/crossings/run.sh $(BUILD)/crossings units
	$(PYTHON) tests/tb/run_cases.py --build $(BUILD)/coverage --cases $(BUILD)/cases --blocks $(BLOCKS) --coverage
	$(PYTHON) tests/tb/run_cases.py --build $(BUILD)/icarus --cases $(BUILD)/cases --blocks $(BLOCKS) --icarus
	$(PYTHON) tests/tb/run_cases.py --build $(BUILD)/netlist --cases $(BUILD)/cases --blocks $(BLOCKS) --netlist
	@echo "release-sims: done"

clean:
	rm -rf $(BUILD)/*
