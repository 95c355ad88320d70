# The test command of README.md: every check of a landing, in one list
CI_CHECKS := \
	model-test \
	top-lint tx-lint rx-lint link-lint sortfinal-lint cluster-lint \
	top-pincheck \
	top-slice-test \
	rx-smoke-verilator \
	tx-smoke timing-unit \
	link-smoke link-fault \
	sortfinal-smoke cluster-smoke \
	unit-cluster unit-sort unit-link unit-final \
	trigger-smoke trigger-registers \
	tb-rx tb-framer tb-top tb-system tb-system-calibration tb-system-phase tb-fourstate \
	top-pack \
	mutants

# The model, its cases and the generated link cases are built first, because
# the checks share them and four run at a time.
CI_INPUTS := refmodel model-cases tb-cases tb-system-cases tb-system-build

.PHONY: test
test:
	$(MAKE) --no-print-directory $(CI_INPUTS)
	CHECK_JOBS=4 flow/run_checks.sh $(CI_CHECKS)

# Planted faults from the committed table, each of which its check must catch
.PHONY: mutants
mutants:
	python3 tools/mutate.py run

# Stage targets of the flow
.PHONY: lint sim synth pack pnr ooc
lint: top-lint tx-lint rx-lint link-lint sortfinal-lint cluster-lint
sim: trigger-smoke trigger-registers tb-rx tb-framer tb-top tb-system tb-fourstate
synth: top-synth
pack: top-pack
pnr: top-pnr
ooc: rx-ooc cluster-ooc sortfinal-ooc link-ooc tx-ooc
