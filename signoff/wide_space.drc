# Space beside wide metal lines: the kit's rules M1.e, M1.f, M2.e to M5.e,
# M2.f to M5.f and TM2.bR, each a least space between a line wider than a
# given width and any line of the same layer beside it over a parallel run
# longer than a given length. The values are the kit's, read from its DRC
# rule tables under $PDK_ROOT. Each rule is a separation between the layer
# and its wide part with nothing taken as shielding, so that where a line's
# wide part lies on the line itself, the space from that line's edge to its
# neighbour is still measured.
#
# Sign-off runs it as an own deck ([decks] own), with $input, $top_cell and
# $report given; by hand:
#   klayout -b -r signoff/wide_space.drc -rd input=GDS -rd top_cell=CELL -rd report=FILE.lyrdb
require 'json'

[$input, $top_cell, $report].each do |value|
  raise "wide_space.drc: give input, top_cell and report" if value.nil? || value.empty?
end
raise "wide_space.drc: PDK_ROOT is not set" if ENV["PDK_ROOT"].to_s.empty?
klayout_dir = File.join(ENV["PDK_ROOT"], "ihp-sg13g2", "libs.tech", "klayout")
values = JSON.parse(File.read(File.join(klayout_dir, "tech", "drc", "rule_decks", "sg13g2_tech_default.json")))["drc_rules"]
modified = File.join(klayout_dir, "python", "sg13g2_pycell_lib", "sg13g2_tech_mod.json")
values.merge!(JSON.parse(File.read(modified))["drc_rules"]) if File.exist?(modified)

source($input, $top_cell)
report("Space beside wide metal lines", File.expand_path($report))
deep
threads(4)

# Layer, rule, and the keys of its space, width and run length.
checks = [
  [[8, 0],   "M1.e",   "M1_e",   "M1_e_w",   "M1_e_cr"],
  [[8, 0],   "M1.f",   "M1_f",   "M1_f_w",   "M1_f_cr"],
  [[10, 0],  "M2.e",   "Mn_e",   "Mn_e_w",   "Mn_e_cr"],
  [[10, 0],  "M2.f",   "Mn_f",   "Mn_f_w",   "Mn_f_cr"],
  [[30, 0],  "M3.e",   "Mn_e",   "Mn_e_w",   "Mn_e_cr"],
  [[30, 0],  "M3.f",   "Mn_f",   "Mn_f_w",   "Mn_f_cr"],
  [[50, 0],  "M4.e",   "Mn_e",   "Mn_e_w",   "Mn_e_cr"],
  [[50, 0],  "M4.f",   "Mn_f",   "Mn_f_w",   "Mn_f_cr"],
  [[67, 0],  "M5.e",   "Mn_e",   "Mn_e_w",   "Mn_e_cr"],
  [[67, 0],  "M5.f",   "Mn_f",   "Mn_f_w",   "Mn_f_cr"],
  [[134, 0], "TM2.bR", "TM2_bR", "TM2_bR_w", "TM2_bR_cr"],
]
# TM2.bR does not apply inside inductor regions (IND, 27/0).
inductor = input(27, 0)

checks.each do |layer_spec, name, space_key, width_key, run_key|
  [space_key, width_key, run_key].each do |key|
    raise "wide_space.drc: the kit's rule tables have no #{key}" unless values.key?(key)
  end
  space = values[space_key].to_f
  width = values[width_key].to_f
  run = values[run_key].to_f
  layer = input(*layer_spec)
  layer = layer.not(inductor) if name == "TM2.bR"
  # Lines wider than the width: shrinking by half of it removes the rest.
  wide = layer.sized(-(width / 2).um).sized((width / 2).um)
  pairs = layer.sep(wide, space.um, projection_limits((run + 0.001).um, nil), transparent)
  pairs.output(name, "#{name}: space beside a line wider than #{width} um, over a run of more than #{run} um, below #{space} um")
end
