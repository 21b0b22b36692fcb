# Equivalence of the placed tile with its RTL

.PHONY: tile-equivalence tile-equivalence-fault

tile-equivalence: $(TILE_BUILD)/3_place.odb
	tools/equivalence.sh $< $(realpath $(PROJECT_ROOT)/build)/mgm_tile/equivalence

tile-equivalence-fault: $(TILE_BUILD)/3_place.odb
	tools/equivalence.sh $< $(realpath $(PROJECT_ROOT)/build)/mgm_tile/equivalence_fault fault
