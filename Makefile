# Fulvetta-XBAR build

SHELL := /bin/bash
# Every stage runs at a fixed thread count, so that a run repeats exactly. The detailed router and
# the ECO stage take 8.
THREADS := 4
export THREADS

.PHONY: all bench mutants bench-faults bench-faults-fail model test-model early ci lock signoff

all: bench

include $(sort $(wildcard flow/*.mk))

# check the locked limits and run the testbench on the RTL
bench:
	signoff run signoff/fulvetta_xbar.toml --only lock,design,bench

# bench, then mutants
mutants:
	signoff run signoff/fulvetta_xbar.toml --only lock,design,bench,mutants

# build the bench on each one-line RTL fault of tests/cases/bench_faults.txt, which the mutants'
# draw does not hold; every named run must pass on the RTL as it stands and fail on its fault
bench-faults:
	python3 scripts/bench_faults.py --cases tests/cases/bench_faults.txt --out build/bench_faults \
	    --threads $(THREADS)

# the same script must report a miss for a change that no run can see
bench-faults-fail:
	@mkdir -p build/logs; set -o pipefail; \
	if python3 scripts/bench_faults.py --cases tests/cases/bench_faults_unseen.txt \
	    --out build/bench_faults_unseen --threads $(THREADS) | tee build/logs/bench_faults_unseen.log; then \
	    echo "bench-faults-fail: the script passed a change that no run can see"; exit 1; fi; \
	grep -q "MISS rtl/ordering_point.sv:478: run +test=latency passes" build/logs/bench_faults_unseen.log || \
	    { echo "bench-faults-fail: the script did not fail on the unseen change"; exit 1; }; \
	echo "bench-faults-fail: the script reported the unseen change as a miss, as it must"

# model-check the protocol and the ordering pipeline (outside CI)
model:
	bash model/run_models.sh

# test the reference model
test-model:
	python3 -m pytest -q tests/model

# CI: bench and mutants, reference model, partition through placement with its checks,
# and early sign-off of both levels
ci:
	bash scripts/ci.sh

# Rebuild both levels to GDS, the top's clock tree included, and sign off each level, then run the
# project's own checks on the final views and write the hand-off views. The partition goes first,
# because the top reads its views. The partition's sign-off runs while the top is built, and the
# hand-off views are written while the top is signed off; each log is printed when it ends. The
# project's checks read both sign-off folders, so they come last. Each level's sign-off writes to
# its own folder. Magic, which sign-off runs for LVS, crashes when HOME is unset, so the recipe
# gives it an empty home folder under build/ in that case.
signoff:
	@status=0; \
	export HOME=$${HOME:-$(CURDIR)/build/home}; mkdir -p $$HOME; \
	$(MAKE) port_agent-final port_agent-views || exit 1; \
	mkdir -p build/logs; \
	signoff run signoff/port_agent.toml --out build/signoff/port_agent > build/logs/signoff_port_agent.log 2>&1 & partition=$$!; \
	$(MAKE) fulvetta_xbar-final fulvetta_xbar-gds fulvetta_xbar-image fulvetta_xbar-routed-image || { wait $$partition; cat build/logs/signoff_port_agent.log; exit 1; }; \
	wait $$partition || status=1; \
	cat build/logs/signoff_port_agent.log; \
	$(MAKE) views > build/logs/views.log 2>&1 & views=$$!; \
	signoff run signoff/fulvetta_xbar.toml --out build/signoff/fulvetta_xbar || status=1; \
	wait $$views || status=1; \
	cat build/logs/views.log; \
	$(MAKE) -k checks || status=1; \
	if [ $$status -ne 0 ]; then echo "signoff: a level, a check or a view did not pass"; fi; \
	exit $$status
