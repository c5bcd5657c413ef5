include = "signoff/nabarlek_seq.limits.toml"
design = "design.json"

# The top holds four partitions and 50,000 cells of its own, so every tool
# gets three times its stock time-out.
patience = 3

# An early run may take the partition's views from elsewhere: -D group_views=FOLDER
[vars]
group_views = "build/channel_group/abstract"

[files]
synth = "build/nabarlek_seq/1_synth.v"
odb = "build/nabarlek_seq/6_final.odb"
gds = "build/nabarlek_seq/6_final.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/nabarlek_seq.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/nabarlek_seq_shift.sdc"]

# While shifting, clk_main reaches only the PHY's pins, at its functional period.
[[timing.clock]]
name = ["clk_main"]
modes = ["shift"]
period_ns = 1.2047
uncertainty_ns = [0.008, 0.036]

# PORTS
[[timing.port]]
name = ["scan_in*", "scan_out*"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10.0

# The tester drives the functional ports on scan_clk while shifting.
[[timing.port]]
name = ["eng_*", "snap_*", "ahb_*", "rst_n", "fabric_rst_n"]
modes = ["shift"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10.0

[[timing.port]]
name = ["rst_n", "fabric_rst_n", "phy_refclk", "fabric_clk", "scan_clk", "test_mode", "scan_en", "clk_main_out"]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10.0

# MACROS
[[macro]]
name = "fakeram_256x128"
model = ["tb/sram_fault_pkg.sv", "tb/fakeram_256x128_model.sv"]

[[macro]]
name = "fakeram7_64x256"
model = ["views/fakeram7_64x256/fakeram7_64x256.v"]

[[macro]]
name = "serdes_phy"
lef = "views/serdes_phy/serdes_phy.lef"
lib = { slow = "views/serdes_phy/serdes_phy_ss.lib", typical = "views/serdes_phy/serdes_phy_tt.lib", fast = "views/serdes_phy/serdes_phy_ff.lib" }
model = ["tb/serdes_phy_tb_pkg.sv", "views/serdes_phy/serdes_phy.sv"]

[[macro]]
name = "channel_group"
lef = "$group_views/channel_group.lef"
gds = "build/channel_group/6_final.gds"
lib = { slow = "$group_views/channel_group_ss.lib", typical = "$group_views/channel_group_tt.lib", fast = "$group_views/channel_group_ff.lib" }

# SCAN
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow swaps in scan flops after floorplan and stitches the chains after placement; the chain ports stand in the RTL with outputs tied low"

# CROSSINGS
[[crossing]]
scheme = "reset"
from = ["rst_n", "fabric_rst_n"]
modes = ["func"]
reason = "each reset asserts asynchronously and is released through the reset_sync of its own domain"

[[crossing]]
scheme = "synchroniser"
from = ["u_config_cdc.request_reg", "u_config_cdc.main_ack_reg", "u_config_cdc.main_loaded_reg", "u_fabric_reset.u_second"]
reason = "the four-phase request and acknowledge, the loaded flag and the fabric reset level each pass through a two-flop sync_bit"

[[crossing]]
scheme = "qualified"
from = ["u_config_cdc.shadow_*", "u_config_cdc.snapshot_*"]
reason = "the shadow configuration and the counter snapshot hold still from the request or acknowledge edge until the other side has taken them"

[[crossing]]
scheme = "static"
from = ["test_mode"]
reason = "test_mode is held for a whole test session; it selects scan_clk at the clock muxes and holds the ready outputs low"

# POWER
# Bumps are feed points on the M9 straps, three along each 16 um pad. Each
# rail has a bump every 40 um, VDD and VSS offset by 20 um. VDD bumps sit every
# 20 um along the straps over and beside the PHY, which draws 6.7 W/mm2, and
# AVDD has its own bumps on its straps over the PHY.
[power]
sources.VDD = [
  ["M9", 20.0, 14.0], ["M9", 20.0, 20.0], ["M9", 20.0, 26.0], ["M9", 20.0, 54.0], ["M9", 20.0, 60.0], ["M9", 20.0, 66.0],
  ["M9", 20.0, 94.0], ["M9", 20.0, 100.0], ["M9", 20.0, 106.0], ["M9", 20.0, 134.0], ["M9", 20.0, 140.0], ["M9", 20.0, 146.0],
  ["M9", 20.0, 174.0], ["M9", 20.0, 180.0], ["M9", 20.0, 186.0], ["M9", 20.0, 214.0], ["M9", 20.0, 220.0], ["M9", 20.0, 226.0],
  ["M9", 20.0, 254.0], ["M9", 20.0, 260.0], ["M9", 20.0, 266.0], ["M9", 60.0, 14.0], ["M9", 60.0, 20.0], ["M9", 60.0, 26.0],
  ["M9", 60.0, 54.0], ["M9", 60.0, 60.0], ["M9", 60.0, 66.0], ["M9", 60.0, 94.0], ["M9", 60.0, 100.0], ["M9", 60.0, 106.0],
  ["M9", 60.0, 134.0], ["M9", 60.0, 140.0], ["M9", 60.0, 146.0], ["M9", 60.0, 174.0], ["M9", 60.0, 180.0], ["M9", 60.0, 186.0],
  ["M9", 60.0, 214.0], ["M9", 60.0, 220.0], ["M9", 60.0, 226.0], ["M9", 60.0, 254.0], ["M9", 60.0, 260.0], ["M9", 60.0, 266.0],
  ["M9", 100.0, 14.0], ["M9", 100.0, 20.0], ["M9", 100.0, 26.0], ["M9", 100.0, 54.0], ["M9", 100.0, 60.0], ["M9", 100.0, 66.0],
  ["M9", 100.0, 94.0], ["M9", 100.0, 100.0], ["M9", 100.0, 106.0], ["M9", 100.0, 134.0], ["M9", 100.0, 140.0], ["M9", 100.0, 146.0],
  ["M9", 100.0, 174.0], ["M9", 100.0, 180.0], ["M9", 100.0, 186.0], ["M9", 100.0, 214.0], ["M9", 100.0, 220.0], ["M9", 100.0, 226.0],
  ["M9", 100.0, 254.0], ["M9", 100.0, 260.0], ["M9", 100.0, 266.0], ["M9", 140.0, 14.0], ["M9", 140.0, 20.0], ["M9", 140.0, 26.0],
  ["M9", 140.0, 54.0], ["M9", 140.0, 60.0], ["M9", 140.0, 66.0], ["M9", 140.0, 94.0], ["M9", 140.0, 100.0], ["M9", 140.0, 106.0],
  ["M9", 140.0, 134.0], ["M9", 140.0, 140.0], ["M9", 140.0, 146.0], ["M9", 140.0, 174.0], ["M9", 140.0, 180.0], ["M9", 140.0, 186.0],
  ["M9", 140.0, 214.0], ["M9", 140.0, 220.0], ["M9", 140.0, 226.0], ["M9", 140.0, 254.0], ["M9", 140.0, 260.0], ["M9", 140.0, 266.0],
  ["M9", 180.0, 14.0], ["M9", 180.0, 20.0], ["M9", 180.0, 26.0], ["M9", 180.0, 54.0], ["M9", 180.0, 60.0], ["M9", 180.0, 66.0],
  ["M9", 180.0, 94.0], ["M9", 180.0, 100.0], ["M9", 180.0, 106.0], ["M9", 180.0, 134.0], ["M9", 180.0, 140.0], ["M9", 180.0, 146.0],
  ["M9", 180.0, 174.0], ["M9", 180.0, 180.0], ["M9", 180.0, 186.0], ["M9", 180.0, 214.0], ["M9", 180.0, 220.0], ["M9", 180.0, 226.0],
  ["M9", 180.0, 254.0], ["M9", 180.0, 260.0], ["M9", 180.0, 266.0], ["M9", 220.0, 14.0], ["M9", 220.0, 20.0], ["M9", 220.0, 26.0],
  ["M9", 220.0, 54.0], ["M9", 220.0, 60.0], ["M9", 220.0, 66.0], ["M9", 220.0, 94.0], ["M9", 220.0, 100.0], ["M9", 220.0, 106.0],
  ["M9", 220.0, 134.0], ["M9", 220.0, 140.0], ["M9", 220.0, 146.0], ["M9", 220.0, 174.0], ["M9", 220.0, 180.0], ["M9", 220.0, 186.0],
  ["M9", 220.0, 214.0], ["M9", 220.0, 220.0], ["M9", 220.0, 226.0], ["M9", 220.0, 254.0], ["M9", 220.0, 260.0], ["M9", 220.0, 266.0],
  ["M9", 260.0, 14.0], ["M9", 260.0, 20.0], ["M9", 260.0, 26.0], ["M9", 260.0, 54.0], ["M9", 260.0, 60.0], ["M9", 260.0, 66.0],
  ["M9", 260.0, 94.0], ["M9", 260.0, 100.0], ["M9", 260.0, 106.0], ["M9", 260.0, 134.0], ["M9", 260.0, 140.0], ["M9", 260.0, 146.0],
  ["M9", 260.0, 174.0], ["M9", 260.0, 180.0], ["M9", 260.0, 186.0], ["M9", 260.0, 214.0], ["M9", 260.0, 220.0], ["M9", 260.0, 226.0],
  ["M9", 260.0, 254.0], ["M9", 260.0, 260.0], ["M9", 260.0, 266.0], ["M9", 300.0, 14.0], ["M9", 300.0, 20.0], ["M9", 300.0, 26.0],
  ["M9", 300.0, 54.0], ["M9", 300.0, 60.0], ["M9", 300.0, 66.0], ["M9", 300.0, 94.0], ["M9", 300.0, 100.0], ["M9", 300.0, 106.0],
  ["M9", 300.0, 134.0], ["M9", 300.0, 140.0], ["M9", 300.0, 146.0], ["M9", 300.0, 174.0], ["M9", 300.0, 180.0], ["M9", 300.0, 186.0],
  ["M9", 300.0, 214.0], ["M9", 300.0, 220.0], ["M9", 300.0, 226.0], ["M9", 300.0, 254.0], ["M9", 300.0, 260.0], ["M9", 300.0, 266.0],
  ["M9", 340.0, 14.0], ["M9", 340.0, 20.0], ["M9", 340.0, 26.0], ["M9", 340.0, 54.0], ["M9", 340.0, 60.0], ["M9", 340.0, 66.0],
  ["M9", 340.0, 94.0], ["M9", 340.0, 100.0], ["M9", 340.0, 106.0], ["M9", 340.0, 134.0], ["M9", 340.0, 140.0], ["M9", 340.0, 146.0],
  ["M9", 340.0, 174.0], ["M9", 340.0, 180.0], ["M9", 340.0, 186.0], ["M9", 340.0, 214.0], ["M9", 340.0, 220.0], ["M9", 340.0, 226.0],
  ["M9", 340.0, 254.0], ["M9", 340.0, 260.0], ["M9", 340.0, 266.0], ["M9", 380.0, 14.0], ["M9", 380.0, 20.0], ["M9", 380.0, 26.0],
  ["M9", 380.0, 54.0], ["M9", 380.0, 60.0], ["M9", 380.0, 66.0], ["M9", 380.0, 94.0], ["M9", 380.0, 100.0], ["M9", 380.0, 106.0],
  ["M9", 380.0, 134.0], ["M9", 380.0, 140.0], ["M9", 380.0, 146.0], ["M9", 380.0, 174.0], ["M9", 380.0, 180.0], ["M9", 380.0, 186.0],
  ["M9", 380.0, 214.0], ["M9", 380.0, 220.0], ["M9", 380.0, 226.0], ["M9", 380.0, 254.0], ["M9", 380.0, 260.0], ["M9", 380.0, 266.0],
  ["M9", 420.0, 14.0], ["M9", 420.0, 20.0], ["M9", 420.0, 26.0], ["M9", 420.0, 54.0], ["M9", 420.0, 60.0], ["M9", 420.0, 66.0],
  ["M9", 420.0, 94.0], ["M9", 420.0, 100.0], ["M9", 420.0, 106.0], ["M9", 420.0, 134.0], ["M9", 420.0, 140.0], ["M9", 420.0, 146.0],
  ["M9", 420.0, 174.0], ["M9", 420.0, 180.0], ["M9", 420.0, 186.0], ["M9", 420.0, 214.0], ["M9", 420.0, 220.0], ["M9", 420.0, 226.0],
  ["M9", 420.0, 254.0], ["M9", 420.0, 260.0], ["M9", 420.0, 266.0], ["M9", 460.0, 14.0], ["M9", 460.0, 20.0], ["M9", 460.0, 26.0],
  ["M9", 460.0, 54.0], ["M9", 460.0, 60.0], ["M9", 460.0, 66.0], ["M9", 460.0, 94.0], ["M9", 460.0, 100.0], ["M9", 460.0, 106.0],
  ["M9", 460.0, 134.0], ["M9", 460.0, 140.0], ["M9", 460.0, 146.0], ["M9", 460.0, 174.0], ["M9", 460.0, 180.0], ["M9", 460.0, 186.0],
  ["M9", 460.0, 214.0], ["M9", 460.0, 220.0], ["M9", 460.0, 226.0], ["M9", 460.0, 254.0], ["M9", 460.0, 260.0], ["M9", 460.0, 266.0],
  ["M9", 500.0, 14.0], ["M9", 500.0, 20.0], ["M9", 500.0, 26.0], ["M9", 500.0, 54.0], ["M9", 500.0, 60.0], ["M9", 500.0, 66.0],
  ["M9", 500.0, 94.0], ["M9", 500.0, 100.0], ["M9", 500.0, 106.0], ["M9", 500.0, 134.0], ["M9", 500.0, 140.0], ["M9", 500.0, 146.0],
  ["M9", 500.0, 174.0], ["M9", 500.0, 180.0], ["M9", 500.0, 186.0], ["M9", 500.0, 214.0], ["M9", 500.0, 220.0], ["M9", 500.0, 226.0],
  ["M9", 500.0, 254.0], ["M9", 500.0, 260.0], ["M9", 500.0, 266.0], ["M9", 460.0, 74.0], ["M9", 460.0, 80.0], ["M9", 460.0, 86.0],
  ["M9", 460.0, 114.0], ["M9", 460.0, 120.0], ["M9", 460.0, 126.0], ["M9", 460.0, 154.0], ["M9", 460.0, 160.0], ["M9", 460.0, 166.0],
  ["M9", 460.0, 194.0], ["M9", 460.0, 200.0], ["M9", 460.0, 206.0], ["M9", 460.0, 234.0], ["M9", 460.0, 240.0], ["M9", 460.0, 246.0],
  ["M9", 500.0, 74.0], ["M9", 500.0, 80.0], ["M9", 500.0, 86.0], ["M9", 500.0, 114.0], ["M9", 500.0, 120.0], ["M9", 500.0, 126.0],
  ["M9", 500.0, 154.0], ["M9", 500.0, 160.0], ["M9", 500.0, 166.0], ["M9", 500.0, 194.0], ["M9", 500.0, 200.0], ["M9", 500.0, 206.0],
  ["M9", 500.0, 234.0], ["M9", 500.0, 240.0], ["M9", 500.0, 246.0],
]
sources.VSS = [
  ["M9", 40.0, 34.0], ["M9", 40.0, 40.0], ["M9", 40.0, 46.0], ["M9", 40.0, 74.0], ["M9", 40.0, 80.0], ["M9", 40.0, 86.0],
  ["M9", 40.0, 114.0], ["M9", 40.0, 120.0], ["M9", 40.0, 126.0], ["M9", 40.0, 154.0], ["M9", 40.0, 160.0], ["M9", 40.0, 166.0],
  ["M9", 40.0, 194.0], ["M9", 40.0, 200.0], ["M9", 40.0, 206.0], ["M9", 40.0, 234.0], ["M9", 40.0, 240.0], ["M9", 40.0, 246.0],
  ["M9", 40.0, 274.0], ["M9", 40.0, 280.0], ["M9", 40.0, 286.0], ["M9", 80.0, 34.0], ["M9", 80.0, 40.0], ["M9", 80.0, 46.0],
  ["M9", 80.0, 74.0], ["M9", 80.0, 80.0], ["M9", 80.0, 86.0], ["M9", 80.0, 114.0], ["M9", 80.0, 120.0], ["M9", 80.0, 126.0],
  ["M9", 80.0, 154.0], ["M9", 80.0, 160.0], ["M9", 80.0, 166.0], ["M9", 80.0, 194.0], ["M9", 80.0, 200.0], ["M9", 80.0, 206.0],
  ["M9", 80.0, 234.0], ["M9", 80.0, 240.0], ["M9", 80.0, 246.0], ["M9", 80.0, 274.0], ["M9", 80.0, 280.0], ["M9", 80.0, 286.0],
  ["M9", 120.0, 34.0], ["M9", 120.0, 40.0], ["M9", 120.0, 46.0], ["M9", 120.0, 74.0], ["M9", 120.0, 80.0], ["M9", 120.0, 86.0],
  ["M9", 120.0, 114.0], ["M9", 120.0, 120.0], ["M9", 120.0, 126.0], ["M9", 120.0, 154.0], ["M9", 120.0, 160.0], ["M9", 120.0, 166.0],
  ["M9", 120.0, 194.0], ["M9", 120.0, 200.0], ["M9", 120.0, 206.0], ["M9", 120.0, 234.0], ["M9", 120.0, 240.0], ["M9", 120.0, 246.0],
  ["M9", 120.0, 274.0], ["M9", 120.0, 280.0], ["M9", 120.0, 286.0], ["M9", 160.0, 34.0], ["M9", 160.0, 40.0], ["M9", 160.0, 46.0],
  ["M9", 160.0, 74.0], ["M9", 160.0, 80.0], ["M9", 160.0, 86.0], ["M9", 160.0, 114.0], ["M9", 160.0, 120.0], ["M9", 160.0, 126.0],
  ["M9", 160.0, 154.0], ["M9", 160.0, 160.0], ["M9", 160.0, 166.0], ["M9", 160.0, 194.0], ["M9", 160.0, 200.0], ["M9", 160.0, 206.0],
  ["M9", 160.0, 234.0], ["M9", 160.0, 240.0], ["M9", 160.0, 246.0], ["M9", 160.0, 274.0], ["M9", 160.0, 280.0], ["M9", 160.0, 286.0],
  ["M9", 200.0, 34.0], ["M9", 200.0, 40.0], ["M9", 200.0, 46.0], ["M9", 200.0, 74.0], ["M9", 200.0, 80.0], ["M9", 200.0, 86.0],
  ["M9", 200.0, 114.0], ["M9", 200.0, 120.0], ["M9", 200.0, 126.0], ["M9", 200.0, 154.0], ["M9", 200.0, 160.0], ["M9", 200.0, 166.0],
  ["M9", 200.0, 194.0], ["M9", 200.0, 200.0], ["M9", 200.0, 206.0], ["M9", 200.0, 234.0], ["M9", 200.0, 240.0], ["M9", 200.0, 246.0],
  ["M9", 200.0, 274.0], ["M9", 200.0, 280.0], ["M9", 200.0, 286.0], ["M9", 240.0, 34.0], ["M9", 240.0, 40.0], ["M9", 240.0, 46.0],
  ["M9", 240.0, 74.0], ["M9", 240.0, 80.0], ["M9", 240.0, 86.0], ["M9", 240.0, 114.0], ["M9", 240.0, 120.0], ["M9", 240.0, 126.0],
  ["M9", 240.0, 154.0], ["M9", 240.0, 160.0], ["M9", 240.0, 166.0], ["M9", 240.0, 194.0], ["M9", 240.0, 200.0], ["M9", 240.0, 206.0],
  ["M9", 240.0, 234.0], ["M9", 240.0, 240.0], ["M9", 240.0, 246.0], ["M9", 240.0, 274.0], ["M9", 240.0, 280.0], ["M9", 240.0, 286.0],
  ["M9", 280.0, 34.0], ["M9", 280.0, 40.0], ["M9", 280.0, 46.0], ["M9", 280.0, 74.0], ["M9", 280.0, 80.0], ["M9", 280.0, 86.0],
  ["M9", 280.0, 114.0], ["M9", 280.0, 120.0], ["M9", 280.0, 126.0], ["M9", 280.0, 154.0], ["M9", 280.0, 160.0], ["M9", 280.0, 166.0],
  ["M9", 280.0, 194.0], ["M9", 280.0, 200.0], ["M9", 280.0, 206.0], ["M9", 280.0, 234.0], ["M9", 280.0, 240.0], ["M9", 280.0, 246.0],
  ["M9", 280.0, 274.0], ["M9", 280.0, 280.0], ["M9", 280.0, 286.0], ["M9", 320.0, 34.0], ["M9", 320.0, 40.0], ["M9", 320.0, 46.0],
  ["M9", 320.0, 74.0], ["M9", 320.0, 80.0], ["M9", 320.0, 86.0], ["M9", 320.0, 114.0], ["M9", 320.0, 120.0], ["M9", 320.0, 126.0],
  ["M9", 320.0, 154.0], ["M9", 320.0, 160.0], ["M9", 320.0, 166.0], ["M9", 320.0, 194.0], ["M9", 320.0, 200.0], ["M9", 320.0, 206.0],
  ["M9", 320.0, 234.0], ["M9", 320.0, 240.0], ["M9", 320.0, 246.0], ["M9", 320.0, 274.0], ["M9", 320.0, 280.0], ["M9", 320.0, 286.0],
  ["M9", 360.0, 34.0], ["M9", 360.0, 40.0], ["M9", 360.0, 46.0], ["M9", 360.0, 74.0], ["M9", 360.0, 80.0], ["M9", 360.0, 86.0],
  ["M9", 360.0, 114.0], ["M9", 360.0, 120.0], ["M9", 360.0, 126.0], ["M9", 360.0, 154.0], ["M9", 360.0, 160.0], ["M9", 360.0, 166.0],
  ["M9", 360.0, 194.0], ["M9", 360.0, 200.0], ["M9", 360.0, 206.0], ["M9", 360.0, 234.0], ["M9", 360.0, 240.0], ["M9", 360.0, 246.0],
  ["M9", 360.0, 274.0], ["M9", 360.0, 280.0], ["M9", 360.0, 286.0], ["M9", 400.0, 34.0], ["M9", 400.0, 40.0], ["M9", 400.0, 46.0],
  ["M9", 400.0, 74.0], ["M9", 400.0, 80.0], ["M9", 400.0, 86.0], ["M9", 400.0, 114.0], ["M9", 400.0, 120.0], ["M9", 400.0, 126.0],
  ["M9", 400.0, 154.0], ["M9", 400.0, 160.0], ["M9", 400.0, 166.0], ["M9", 400.0, 194.0], ["M9", 400.0, 200.0], ["M9", 400.0, 206.0],
  ["M9", 400.0, 234.0], ["M9", 400.0, 240.0], ["M9", 400.0, 246.0], ["M9", 400.0, 274.0], ["M9", 400.0, 280.0], ["M9", 400.0, 286.0],
  ["M9", 440.0, 34.0], ["M9", 440.0, 40.0], ["M9", 440.0, 46.0], ["M9", 440.0, 74.0], ["M9", 440.0, 80.0], ["M9", 440.0, 86.0],
  ["M9", 440.0, 114.0], ["M9", 440.0, 120.0], ["M9", 440.0, 126.0], ["M9", 440.0, 154.0], ["M9", 440.0, 160.0], ["M9", 440.0, 166.0],
  ["M9", 440.0, 194.0], ["M9", 440.0, 200.0], ["M9", 440.0, 206.0], ["M9", 440.0, 234.0], ["M9", 440.0, 240.0], ["M9", 440.0, 246.0],
  ["M9", 440.0, 274.0], ["M9", 440.0, 280.0], ["M9", 440.0, 286.0], ["M9", 480.0, 34.0], ["M9", 480.0, 40.0], ["M9", 480.0, 46.0],
  ["M9", 480.0, 74.0], ["M9", 480.0, 80.0], ["M9", 480.0, 86.0], ["M9", 480.0, 114.0], ["M9", 480.0, 120.0], ["M9", 480.0, 126.0],
  ["M9", 480.0, 154.0], ["M9", 480.0, 160.0], ["M9", 480.0, 166.0], ["M9", 480.0, 194.0], ["M9", 480.0, 200.0], ["M9", 480.0, 206.0],
  ["M9", 480.0, 234.0], ["M9", 480.0, 240.0], ["M9", 480.0, 246.0], ["M9", 480.0, 274.0], ["M9", 480.0, 280.0], ["M9", 480.0, 286.0],
  ["M9", 520.0, 34.0], ["M9", 520.0, 40.0], ["M9", 520.0, 46.0], ["M9", 520.0, 74.0], ["M9", 520.0, 80.0], ["M9", 520.0, 86.0],
  ["M9", 520.0, 114.0], ["M9", 520.0, 120.0], ["M9", 520.0, 126.0], ["M9", 520.0, 154.0], ["M9", 520.0, 160.0], ["M9", 520.0, 166.0],
  ["M9", 520.0, 194.0], ["M9", 520.0, 200.0], ["M9", 520.0, 206.0], ["M9", 520.0, 234.0], ["M9", 520.0, 240.0], ["M9", 520.0, 246.0],
  ["M9", 520.0, 274.0], ["M9", 520.0, 280.0], ["M9", 520.0, 286.0],
]
sources.AVDD = [
  ["M9", 490.0, 89.0], ["M9", 490.0, 95.0], ["M9", 490.0, 101.0], ["M9", 490.0, 129.0], ["M9", 490.0, 135.0], ["M9", 490.0, 141.0],
  ["M9", 490.0, 169.0], ["M9", 490.0, 175.0], ["M9", 490.0, 181.0], ["M9", 490.0, 209.0], ["M9", 490.0, 215.0], ["M9", 490.0, 221.0],
  ["M9", 510.0, 89.0], ["M9", 510.0, 95.0], ["M9", 510.0, 101.0], ["M9", 510.0, 129.0], ["M9", 510.0, 135.0], ["M9", 510.0, 141.0],
  ["M9", 510.0, 169.0], ["M9", 510.0, 175.0], ["M9", 510.0, 181.0], ["M9", 510.0, 209.0], ["M9", 510.0, 215.0], ["M9", 510.0, 221.0],
]
