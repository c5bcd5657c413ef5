[pad]
die_um = [530.0, 344.52]
size_um = 16.0
gap_um = 2.0                       # least space between two pads
point_offsets_um = [-5.4, 0.0, 5.4]  # source points along each strap under a pad

# These repeat the M9 straps of flow/pdn_nabarlek_seq.tcl, and the two files
# must change together.
[straps]
width_um = 1.6
west_first_um = 4.86               # first VDD M9 strap, VSS half a pitch east
west_pitch_um = 5.4
west_pairs = 85
east_first_um = 468.096            # first strap of the band over the PHY
east_pitch_um = 8.1
east_nets = ["VDD", "AVDD", "VSS"]
east_groups = 7

# Each partition gets a block of pads centred on its vertical centre line,
# since the grid analysis takes each M6 pin's current at the pin's centre.
# The centres follow from the floorplan. Columns
# alternate VDD and VSS, and every second row moves half a strap pair east
# onto the other rail.
[partitions]
centres_um = [[124.2, 72.09], [124.2, 272.43], [340.2, 72.09], [340.2, 272.43]]
column_pitch_um = 18.9
columns = [[-6, 5], [-6, 5], [-5, 5], [-5, 5]]
row_offsets_um = [-60.0, -36.0, -12.0, 12.0, 36.0, 60.0]
spine_row_um = 172.26

# Three columns of pads over the PHY, each with its place for each rail. The
# PHY's pins take their current at their centre line, so every rail has pads
# in the middle column, VSS on the centre strap in every second row because it
# returns both supplies. Rows beyond the footprint hold VDD and VSS.
[phy]
columns_um = [
  { VDD = 476.196, VSS = 481.596, AVDD = 478.896 },
  { VDD = 500.496, VSS = 497.796, AVDD = 495.096 },
  { VDD = 516.696, VSS = 513.996, AVDD = 519.396 },
]
centre_row_um = 172.284
row_pitch_um = 18.0
rows = [-8, 8]
footprint_rows = [-5, 5]
footprint_nets = [
  ["VDD", "VSS", "AVDD"],
  ["VSS", "VDD", "AVDD"],
  ["AVDD", "VSS", "VDD"],
  ["VDD", "AVDD", "VSS"],
]
beyond_nets = ["VDD", "VSS", "VDD"]
