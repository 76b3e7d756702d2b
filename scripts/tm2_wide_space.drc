# TopMetal2 space beside a wide line (SG13G2 layout rules, TM2.bR): 5.0 um where at least one of the two
# lines is wider than 5.0 um and they run side by side for more than 50.0 um. The kit's deck states the
# rule, but its two-layer separation check finds no pair (two 10 um lines 3 um apart over 2 mm give no
# marker), so this script measures it: TopMetal2 spaces under 5.0 um with a projected run over 50.0 um,
# kept where the gap touches a part of a line wider than 5.0 um.
# klayout -b -r scripts/tm2_wide_space.drc -rd input=GDS -rd topcell=TOP -rd report=FILE.lyrdb
source($input, $topcell)
report("TopMetal2 space beside wide lines", $report)
threads(($threads || 4).to_i)
deep

tm2 = input(134, 0)
# parts of TopMetal2 lines wider than 5.0 um
wide = tm2.sized(-2.505.um).sized(2.505.um) & tm2
close = tm2.space(5.0.um, projection, projection_limits(50.001.um, nil))
gaps = close.polygons(0.001.um)
found = gaps.interacting(wide.sized(0.002.um))
found.output("TM2.bR", "TopMetal2 space beside a line wider than 5.0 um, over a run of more than 50.0 um, is at least 5.0 um")
puts "TM2.bR: #{found.count} marker(s)"
