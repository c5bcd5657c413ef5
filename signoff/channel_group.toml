include = "signoff/channel_group.limits.toml"
design = "designs/channel_group.json"

[files]
synth = "build/channel_group/1_synth.v"
odb = "build/channel_group/6_final.odb"
gds = "build/channel_group/6_final.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/channel_group.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/channel_group_shift.sdc"]

# PORT BUDGETS
# Every port is registered inside, and the top's spine registers take the
# outside share. The derivation stands beside the budgets in the SDC.
[[timing.port]]
name = ["*"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10.0

# MACROS
# The bench is the top's, run in place, so the top's macros need their models here.
[[macro]]
name = "fakeram_256x128"

[[macro]]
name = "fakeram7_64x256"
model = ["views/fakeram7_64x256/fakeram7_64x256.v"]

[[macro]]
name = "serdes_phy"
model = ["tb/serdes_phy_tb_pkg.sv", "views/serdes_phy/serdes_phy.sv"]

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow swaps in scan flops after floorplan and stitches the eight chains after placement; the chain ports stand in the RTL with outputs tied low"
