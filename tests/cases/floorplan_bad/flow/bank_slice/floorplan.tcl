# Bank slice floorplan settings, planned at the wrong utilization

set utilization 0.60
set halo 2.0
