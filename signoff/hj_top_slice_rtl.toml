# The hardened slice by its RTL ports alone, for an early run before the
# slice is routed
[[macro]]
name = "hj_slice"
