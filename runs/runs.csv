run,commit,level,stage,wns_ps,tns_ps,hold_ps,overflow,drc,cell_area_um2,core_area_um2,cells,notes
2026-12-22-synth,0684da6,all,synthesis,,,,,,,,78084,trial synthesis at width 16 (bank 6864 each; sorter 46118; top 4510); see trial-synthesis.rst
2026-12-22-place-1,2f2469e,oit_sort,placement,-139.6,-59010.6,,,,5770,12744,,sorter 124 x 103 um (wider than tall) and no setup repair after placement; see placement-first.rst
2026-12-22-place-2,34ea06a,oit_bank,placement,23.0,0.0,,,,1488,10527,7123,44.4% utilization; SLVT 11.9%
2026-12-22-place-2,34ea06a,oit_sort,placement,-3.6,-58.4,,,,6522,12748,49313,95.6 x 133.4 um at 1.4:1; setup repair after placement; SLVT 20.1%
2026-12-22-place-2,34ea06a,oit_resolver,placement,-402.3,-3885.7,,,,1000,92153,5996,partitions by pre-tree abstracts whose clock tree path reads 625 ps; see placement-first.rst
2026-12-22-width8,bbee68b,oit_resolver,bench,,,,,,,,,bench at SORT_WIDTH 8: 10 runs passed, tile_cycles 2083; see width-8-bench.rst
