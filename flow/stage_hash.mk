.PHONY: stage-hashes stage-hashes-compare

# hashes of each stage's netlist, cell places, guides, wires and database
# file, to compare two builds stage by stage. The eco results are hashed when
# they exist.
STAGE_HASH_SCRIPT := $(dir $(lastword $(MAKEFILE_LIST)))stage_hash.py
STAGE_HASHES = $(FLOW_WORK)/stage_hashes.txt
STAGE_HASHES_A =
STAGE_HASHES_B =

stage-hashes:
	openroad -no_splash -exit -python $(STAGE_HASH_SCRIPT) hash $(STAGE_HASHES) \
	  base $(FLOW_RESULTS) $(if $(wildcard $(ECO_RESULTS)),eco $(ECO_RESULTS))

stage-hashes-compare:
	python3 $(STAGE_HASH_SCRIPT) compare $(STAGE_HASHES_A) $(STAGE_HASHES_B)
