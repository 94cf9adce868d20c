include = ["signoff/atc_top.limits.toml", "signoff/atc_top_base.toml"]

[vars]
slice_views = "build/atc_slice/views"
table_views = "build/atc_table/views"
# The top is made with copies of the partition LEFs whose obstructions end 0.3 um inside
# each edge and leave out M6, which the top blocks over each outline (route_views.py).
top_views = "build/atc_top/views"

# PARTITIONS
[[macro]]
name = "atc_slice"
lef = "$top_views/atc_slice.lef"
gds = "$slice_views/atc_slice.gds"
lib = { slow = "$slice_views/atc_slice_slow.lib", typical = "$slice_views/atc_slice_typical.lib", fast = "$slice_views/atc_slice_fast.lib" }

[[macro]]
name = "atc_table"
lef = "$top_views/atc_table.lef"
gds = "$table_views/atc_table.gds"
lib = { slow = "$table_views/atc_table_slow.lib", typical = "$table_views/atc_table_typical.lib", fast = "$table_views/atc_table_fast.lib" }
