# Release 1.2's final database, the start of the functional ECO, is built from release 1.2's own
# commit in a folder of its own. It stops at the final database and writes no views.
base_commit = f9c2faa1477704b32633e85426f522ab75133d4b
base_build = $(flow_build)/base
base_results = $(base_build)/iwe
base_threads = 12

.PHONY: base

base: $(base_results)/6_final.odb

$(base_build)/source/Makefile:
	rm -rf $(base_build)/source
	mkdir -p $(base_build)/source
	git archive $(base_commit) | tar -x -C $(base_build)/source

# The release's own make decides what is out of date, by the hashes in its stamps. The routed
# database, which the patch starts from, is made first, so that the base's finishing stage can run
# beside the patch.
base_make = $(MAKE) -j 1 --no-print-directory -C $(base_build)/source flow_build=$(abspath $(base_build)) \
	flow_threads=$(base_threads)

$(base_results)/5_route.odb: $(base_build)/source/Makefile flow-force
	$(base_make) eco

$(base_results)/6_final.odb: $(base_results)/5_route.odb
	$(base_make) finish

# The base reproduces release 1.2 when its flow figures, its ECO stage and its final netlist,
# placement and parasitics equal those of a release 1.2 build named by reference.
.PHONY: base-compare

base-compare: $(base_results)/6_final.odb
	@test -n "$(reference)" || { echo "base-compare: give reference=RESULTS_FOLDER"; exit 1; }
	python3 scripts/compare_builds.py $(reference) $(base_results)
