# A tile floorplan set up at 60% utilization
set ::env(TILE_UTILIZATION) 0.60
