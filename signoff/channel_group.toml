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
model = ["tb/sram_fault_pkg.sv", "tb/fakeram_256x128_model.sv"]

[[macro]]
name = "fakeram7_64x256"
model = ["views/fakeram7_64x256/fakeram7_64x256.v"]

[[macro]]
name = "serdes_phy"
model = ["tb/serdes_phy_tb_pkg.sv", "views/serdes_phy/serdes_phy.sv"]

# PARTITION BENCH
# The top's bench sees the partition through its egress queue, which hides a
# single missed record slot, so the partition is also driven at its own ports.
[[extra_bench]]
top = "channel_group_tb"
files = ["tests/channel_group_tb.sv"]
plusargs = ["+test=hot +pair=west", "+test=hot +pair=east", "+test=shares +pair=west", "+test=shares +pair=east",
            "+test=stalls +pair=west", "+test=stalls +pair=east", "+test=order +pair=west", "+test=order +pair=east"]

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow swaps in scan flops after floorplan and stitches the eight chains after placement; the chain ports stand in the RTL with outputs tied low"

# STRUCTURE
[[allow]]
what = "constant_output"
names = ["rec_data[0]", "rec_data[3]", "rec_data[4]", "rec_data[5]", "rec_data[6]"]
reason = "the record's spare bit, the partition index (filled in by the top at grant) and the local channel bits above the one that two channels need are zero by the record format"

[[allow]]
what = "unread_input"
names = ["cfg_chan_base[0]", "cfg_chan_base[1]", "cfg_chan_base[2]", "cfg_chan_base[3]", "cfg_chan_base[4]", "cfg_chan_base[5]", "cfg_chan_base[6]", "cfg_chan_base[7]", "cfg_chan_base[8]", "cfg_chan_base[9]", "cfg_chan_base[10]", "cfg_chan_base[11]", "cfg_chan_base[12]", "cfg_chan_base[13]", "cfg_chan_base[14]", "cfg_chan_base[15]"]
reason = "channel 0 is chosen both below CHAN_BASE[p][0] and from it up to CHAN_BASE[p][1], so channel 0's base never changes a record; the port keeps the register map's layout"

