# Writes the bad case of the wide-line space deck (signoff/wide_space.drc):
# a small layout whose wide lines break TM2.bR and M2.e once each, beside
# pairs that come up to those rules and must not be flagged.
# Run as: klayout -b -r tests/cases/wide_space_bad.rb -rd output=FILE.gds
raise "wide_space_bad.rb: give output" if $output.to_s.empty?
layout = RBA::Layout.new
layout.dbu = 0.001
top = layout.create_cell("wide_space_bad")
tm2 = layout.layer(134, 0)
m2 = layout.layer(10, 0)
def box(x0, y0, x1, y1)
  RBA::Box.new((x0 * 1000).round, (y0 * 1000).round, (x1 * 1000).round, (y1 * 1000).round)
end
# TopMetal2: two straps 6 um wide, 4.58 um apart over 100 um (TM2.bR wants
# 5 um beside a line wider than 5 um over more than 50 um): one break, seen
# from each strap.
top.shapes(tm2).insert(box(0, 0, 100, 6))
top.shapes(tm2).insert(box(0, 10.58, 100, 16.58))
# Not flagged: the same straps 5 um apart, and 4.58 um apart over 40 um.
top.shapes(tm2).insert(box(200, 0, 300, 6))
top.shapes(tm2).insert(box(200, 11, 300, 17))
top.shapes(tm2).insert(box(400, 0, 440, 6))
top.shapes(tm2).insert(box(400, 10.58, 440, 16.58))
# Metal2: a line 0.5 um wide beside one of 0.2 um, 0.22 um apart over 2 um
# (M2.e wants 0.24 um beside a line wider than 0.39 um over more than 1 um).
top.shapes(m2).insert(box(0, 30, 2, 30.5))
top.shapes(m2).insert(box(0, 30.72, 2, 30.92))
# Not flagged: the same lines 0.24 um apart.
top.shapes(m2).insert(box(10, 30, 12, 30.5))
top.shapes(m2).insert(box(10, 30.74, 12, 30.94))
layout.write($output)
