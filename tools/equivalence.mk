# Equivalence of the placed tile with its RTL

.PHONY: tile-eqcheck tile-eqcheck-fault

tile-eqcheck: $(TILE_BUILD)/3_place.odb
	tools/equivalence.sh $< $(realpath $(PROJECT_ROOT)/build)/mgm_tile/equivalence

tile-eqcheck-fault: $(TILE_BUILD)/3_place.odb
	tools/equivalence.sh $< $(realpath $(PROJECT_ROOT)/build)/mgm_tile/equivalence_fault fault
