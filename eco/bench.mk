# REVISION 02 MUTANTS
# Hand-written mutants of the saturating counters and the ID, each a patch on the patched copy.
# The saturation run holds every directed case of the change, so it is the only run they need.
ECO_MUTANT_RUN = +test=saturation +seed=3
ECO_MUTANT_THREADS ?= 8

.PHONY: eco-mutants
eco-mutants: eco-source
	cd $(PROJECT_ROOT) && python3 scripts/check_eco_mutants.py --design eco/design.json --source build/eco/source \
	    --mutants eco/mutants --run "$(ECO_MUTANT_RUN)" --out build/eco/mutants --threads $(ECO_MUTANT_THREADS)
