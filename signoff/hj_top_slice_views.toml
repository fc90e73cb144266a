# The bumps' feed points on the top's M9 straps, written by
# scripts/bump_sources.py from the top's floorplan
include = ["build/views/bump_sources.toml"]

# The hardened slice by its routed views
[[macro]]
name = "hj_slice"
lef = "build/hj_slice/hj_slice.lef"
gds = "build/hj_slice/final/6_final.gds"
lib = { slow = "build/hj_slice/hj_slice_slow.lib", typical = "build/hj_slice/hj_slice_typical.lib", fast = "build/hj_slice/hj_slice_fast.lib" }
