# Release 1.3's final database, the start of the functional ECO, is built from release 1.3's own
# commit in a folder of its own. It stops at the final database and writes no views. Release 1.3's
# make builds release 1.2's database in turn and patches it, so the base holds two builds.
base_commit = fc14490819875b0aef334cc64073217ff5c13f95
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
# beside the patch. The release's own base is extracted by git in a folder outside the checkout when
# build is a link, so git is given the repository.
base_make = GIT_DIR=$$(git rev-parse --absolute-git-dir) $(MAKE) -j 1 --no-print-directory -C $(base_build)/source \
	flow_build=$(abspath $(base_build)) flow_threads=$(base_threads)

$(base_results)/5_route.odb: $(base_build)/source/Makefile flow-force
	$(base_make) eco

$(base_results)/6_final.odb: $(base_results)/5_route.odb
	$(base_make) finish

# The base reproduces release 1.3 when its flow figures, its ECO stage and its final netlist,
# placement and parasitics equal those of a release 1.3 build named by reference.
.PHONY: base-compare

base-compare: $(base_results)/6_final.odb
	@test -n "$(reference)" || { echo "base-compare: give reference=RESULTS_FOLDER"; exit 1; }
	python3 scripts/compare_builds.py $(reference) $(base_results)
