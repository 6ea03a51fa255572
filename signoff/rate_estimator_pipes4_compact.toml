# Rate estimator four-pipe derivative in the outline of release 1.1 (release 2.1) sign-off configuration: the RTL of
# release 2.0 (derivatives/pipes4/rtl.patch on the ECO 1 copy, applied by make pipes4-rtl), built by the flow of
# release 1.0 with the settings of derivatives/compact in the die of release 1.1, with every signal pin where 1.1 has it
include = "signoff/rate_estimator_pipes4_compact.limits.toml"
name = "rate_estimator_pipes4_compact"
design = "derivatives/pipes4/design.json"

# clk and cfg_clk share an origin: cfg_clk is clk divided by two outside the block
related_clocks = [["clk", "cfg_clk"]]

[files]
synth = "build/compact/1_synth.v"
odb = "build/compact/final.odb"
gds = "build/compact/final.gds"

# The outline of release 1.1 (a core of 148.014 by 237.600 um in 2.16 um margins) stands as a die_area_um2 goal in
# the locked limits, signoff/rate_estimator_pipes4_compact.limits.toml. The pins, their order and the outline are kept
# against the final database of release 1.1 (ECO 1), which make eco1 builds: a transcoder core that holds 1.1 takes
# 2.1 by changing the cell name and the views, not its floorplan. derivatives/compact/pins.tcl places every signal pin
# from 1.1's committed abstract (views_eco1/rate_estimator.lef), and the supply pins on M9 come from 1.1's grid.
[frozen]
start = "build/eco1/final.odb"
keep = ["pins", "pin_order", "outline"]
reason = "release 2.1 is a drop-in for release 1.1: same die, every pin at 1.1's position, layer and size"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "scan_shift"
sdc = ["constraints/scan_shift.sdc"]

# The kit ships no simulation model for either macro
[[macro]]
name = "fakeram7_64x256"
model = ["tb/models/fakeram7_64x256.sv"]

[[macro]]
name = "fakeram7_128x64"
model = ["tb/models/fakeram7_128x64.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the scan flops are swapped in and the sixteen chains stitched after global placement"

# Unread port bits
[[allow]]
what = "unread_input"
names = ["axil_awaddr[0]", "axil_awaddr[1]", "axil_araddr[0]", "axil_araddr[1]"]
reason = "registers are 32-bit words, so the byte offset within a word is not decoded"

[[allow]]
what = "unread_input"
names = [
  "axil_wdata[1]", "axil_wdata[2]", "axil_wdata[3]", "axil_wdata[4]", "axil_wdata[5]", "axil_wdata[6]", "axil_wdata[7]", "axil_wdata[8]",
  "axil_wdata[9]", "axil_wdata[10]", "axil_wdata[11]", "axil_wdata[12]", "axil_wdata[13]", "axil_wdata[14]", "axil_wdata[15]", "axil_wdata[16]",
  "axil_wdata[17]", "axil_wdata[18]", "axil_wdata[19]", "axil_wdata[20]", "axil_wdata[21]", "axil_wdata[22]", "axil_wdata[23]", "axil_wdata[24]",
  "axil_wdata[25]", "axil_wdata[26]", "axil_wdata[27]", "axil_wdata[28]", "axil_wdata[29]", "axil_wdata[30]", "axil_wdata[31]",
  "axil_wstrb[1]", "axil_wstrb[2]", "axil_wstrb[3]",
]
reason = "CONTROL.ADAPT_DISABLE and the STATUS clear are the only writable bits, both bit 0, so only wdata[0] and its byte strobe are stored"

[[allow]]
what = "unread_input"
names = [
  "query_data[4]", "query_data[5]", "query_data[6]", "query_data[7]", "query_data[8]", "query_data[9]",
  "query_data[37]", "query_data[38]", "query_data[39]", "query_data[40]", "query_data[41]", "query_data[42]", "query_data[43]", "query_data[44]",
  "query_data[45]", "query_data[46]", "query_data[47]", "query_data[48]", "query_data[49]", "query_data[50]", "query_data[51]", "query_data[52]",
  "query_data[53]", "query_data[54]", "query_data[55]", "query_data[56]", "query_data[57]", "query_data[58]", "query_data[59]", "query_data[60]",
  "query_data[61]", "query_data[62]", "query_data[63]",
]
reason = "a query uses col4[3:0] within the current superblock, and bits 63:37 are ignored by the query format"

[[allow]]
what = "unread_input"
names = [
  "commit_data[7]", "commit_data[8]", "commit_data[9]",
  "commit_data[46]", "commit_data[47]", "commit_data[48]", "commit_data[49]", "commit_data[50]", "commit_data[51]", "commit_data[52]", "commit_data[53]",
  "commit_data[54]", "commit_data[55]", "commit_data[56]", "commit_data[57]", "commit_data[58]", "commit_data[59]",
]
reason = "no commit format reads bits 9:7 or 59:46 (bits 6:4 carry the superblock end's next_column and new_row)"

# Constant port bits
[[allow]]
what = "constant_output"
names = ["axil_bresp[0]", "axil_rresp[0]"]
reason = "the slave answers only OKAY (00) and SLVERR (10)"

[[allow]]
what = "constant_output"
names = ["cost_data[254]", "cost_data[255]"]
reason = "no result beat packs a field above bit 253, and unused bits are 0"

[power]
mode = "func"
workload = "test=workload"

# Assume the transcoder's micro-bumps over the block: 20 for each rail on a 43.2 um by 46.8 um array, with the VSS
# array 5.4 um west of and 23.4 um above the VDD one, and the two arrays centred on the core so that each rail has a
# row within 37 um of the south edge, where the update unit and the working macros draw most current. Each bump's
# 16 um pad lands on the rail's M9 strap beneath it, given as five points 3.2 um apart along the strap (one line a
# bump), because a single point would model a pad no wider than the strap and overstate the spreading drop in the
# thin M9 and M8. The x positions are the strap centres that flow/power.tcl places, so they move with its pitch and
# offset.
sources.VDD = [
  ["M9", 13.22, 9.26], ["M9", 13.22, 12.46], ["M9", 13.22, 15.66], ["M9", 13.22, 18.86], ["M9", 13.22, 22.06],
  ["M9", 56.42, 9.26], ["M9", 56.42, 12.46], ["M9", 56.42, 15.66], ["M9", 56.42, 18.86], ["M9", 56.42, 22.06],
  ["M9", 99.62, 9.26], ["M9", 99.62, 12.46], ["M9", 99.62, 15.66], ["M9", 99.62, 18.86], ["M9", 99.62, 22.06],
  ["M9", 142.82, 9.26], ["M9", 142.82, 12.46], ["M9", 142.82, 15.66], ["M9", 142.82, 18.86], ["M9", 142.82, 22.06],
  ["M9", 13.22, 56.06], ["M9", 13.22, 59.26], ["M9", 13.22, 62.46], ["M9", 13.22, 65.66], ["M9", 13.22, 68.86],
  ["M9", 56.42, 56.06], ["M9", 56.42, 59.26], ["M9", 56.42, 62.46], ["M9", 56.42, 65.66], ["M9", 56.42, 68.86],
  ["M9", 99.62, 56.06], ["M9", 99.62, 59.26], ["M9", 99.62, 62.46], ["M9", 99.62, 65.66], ["M9", 99.62, 68.86],
  ["M9", 142.82, 56.06], ["M9", 142.82, 59.26], ["M9", 142.82, 62.46], ["M9", 142.82, 65.66], ["M9", 142.82, 68.86],
  ["M9", 13.22, 102.86], ["M9", 13.22, 106.06], ["M9", 13.22, 109.26], ["M9", 13.22, 112.46], ["M9", 13.22, 115.66],
  ["M9", 56.42, 102.86], ["M9", 56.42, 106.06], ["M9", 56.42, 109.26], ["M9", 56.42, 112.46], ["M9", 56.42, 115.66],
  ["M9", 99.62, 102.86], ["M9", 99.62, 106.06], ["M9", 99.62, 109.26], ["M9", 99.62, 112.46], ["M9", 99.62, 115.66],
  ["M9", 142.82, 102.86], ["M9", 142.82, 106.06], ["M9", 142.82, 109.26], ["M9", 142.82, 112.46], ["M9", 142.82, 115.66],
  ["M9", 13.22, 149.66], ["M9", 13.22, 152.86], ["M9", 13.22, 156.06], ["M9", 13.22, 159.26], ["M9", 13.22, 162.46],
  ["M9", 56.42, 149.66], ["M9", 56.42, 152.86], ["M9", 56.42, 156.06], ["M9", 56.42, 159.26], ["M9", 56.42, 162.46],
  ["M9", 99.62, 149.66], ["M9", 99.62, 152.86], ["M9", 99.62, 156.06], ["M9", 99.62, 159.26], ["M9", 99.62, 162.46],
  ["M9", 142.82, 149.66], ["M9", 142.82, 152.86], ["M9", 142.82, 156.06], ["M9", 142.82, 159.26], ["M9", 142.82, 162.46],
  ["M9", 13.22, 196.46], ["M9", 13.22, 199.66], ["M9", 13.22, 202.86], ["M9", 13.22, 206.06], ["M9", 13.22, 209.26],
  ["M9", 56.42, 196.46], ["M9", 56.42, 199.66], ["M9", 56.42, 202.86], ["M9", 56.42, 206.06], ["M9", 56.42, 209.26],
  ["M9", 99.62, 196.46], ["M9", 99.62, 199.66], ["M9", 99.62, 202.86], ["M9", 99.62, 206.06], ["M9", 99.62, 209.26],
  ["M9", 142.82, 196.46], ["M9", 142.82, 199.66], ["M9", 142.82, 202.86], ["M9", 142.82, 206.06], ["M9", 142.82, 209.26],
]
sources.VSS = [
  ["M9", 7.82, 32.66], ["M9", 7.82, 35.86], ["M9", 7.82, 39.06], ["M9", 7.82, 42.26], ["M9", 7.82, 45.46],
  ["M9", 51.02, 32.66], ["M9", 51.02, 35.86], ["M9", 51.02, 39.06], ["M9", 51.02, 42.26], ["M9", 51.02, 45.46],
  ["M9", 94.22, 32.66], ["M9", 94.22, 35.86], ["M9", 94.22, 39.06], ["M9", 94.22, 42.26], ["M9", 94.22, 45.46],
  ["M9", 137.42, 32.66], ["M9", 137.42, 35.86], ["M9", 137.42, 39.06], ["M9", 137.42, 42.26], ["M9", 137.42, 45.46],
  ["M9", 7.82, 79.46], ["M9", 7.82, 82.66], ["M9", 7.82, 85.86], ["M9", 7.82, 89.06], ["M9", 7.82, 92.26],
  ["M9", 51.02, 79.46], ["M9", 51.02, 82.66], ["M9", 51.02, 85.86], ["M9", 51.02, 89.06], ["M9", 51.02, 92.26],
  ["M9", 94.22, 79.46], ["M9", 94.22, 82.66], ["M9", 94.22, 85.86], ["M9", 94.22, 89.06], ["M9", 94.22, 92.26],
  ["M9", 137.42, 79.46], ["M9", 137.42, 82.66], ["M9", 137.42, 85.86], ["M9", 137.42, 89.06], ["M9", 137.42, 92.26],
  ["M9", 7.82, 126.26], ["M9", 7.82, 129.46], ["M9", 7.82, 132.66], ["M9", 7.82, 135.86], ["M9", 7.82, 139.06],
  ["M9", 51.02, 126.26], ["M9", 51.02, 129.46], ["M9", 51.02, 132.66], ["M9", 51.02, 135.86], ["M9", 51.02, 139.06],
  ["M9", 94.22, 126.26], ["M9", 94.22, 129.46], ["M9", 94.22, 132.66], ["M9", 94.22, 135.86], ["M9", 94.22, 139.06],
  ["M9", 137.42, 126.26], ["M9", 137.42, 129.46], ["M9", 137.42, 132.66], ["M9", 137.42, 135.86], ["M9", 137.42, 139.06],
  ["M9", 7.82, 173.06], ["M9", 7.82, 176.26], ["M9", 7.82, 179.46], ["M9", 7.82, 182.66], ["M9", 7.82, 185.86],
  ["M9", 51.02, 173.06], ["M9", 51.02, 176.26], ["M9", 51.02, 179.46], ["M9", 51.02, 182.66], ["M9", 51.02, 185.86],
  ["M9", 94.22, 173.06], ["M9", 94.22, 176.26], ["M9", 94.22, 179.46], ["M9", 94.22, 182.66], ["M9", 94.22, 185.86],
  ["M9", 137.42, 173.06], ["M9", 137.42, 176.26], ["M9", 137.42, 179.46], ["M9", 137.42, 182.66], ["M9", 137.42, 185.86],
  ["M9", 7.82, 219.86], ["M9", 7.82, 223.06], ["M9", 7.82, 226.26], ["M9", 7.82, 229.46], ["M9", 7.82, 232.66],
  ["M9", 51.02, 219.86], ["M9", 51.02, 223.06], ["M9", 51.02, 226.26], ["M9", 51.02, 229.46], ["M9", 51.02, 232.66],
  ["M9", 94.22, 219.86], ["M9", 94.22, 223.06], ["M9", 94.22, 226.26], ["M9", 94.22, 229.46], ["M9", 94.22, 232.66],
  ["M9", 137.42, 219.86], ["M9", 137.42, 223.06], ["M9", 137.42, 226.26], ["M9", 137.42, 229.46], ["M9", 137.42, 232.66],
]

# The committed abstract and timing models of release 1.1, as make eco1 builds them from the ECO's final database

# The committed abstract and timing models of release 2.1, as make compact builds them from its final database
[[rebuilt]]
committed = "views_compact/*.lef"
built = "build/compact/views/*.lef"

[[rebuilt]]
committed = "views_compact/*.lib"
built = "build/compact/views/*.lib"

# Faults for the own checks, on the files of release 2.1
[[fault]]
name = "scan_enable_low"
build = "tclsh tests/cases/faults/scan_enable_low.tcl build/compact/final.v"
command = "make check-scan DB=build/compact/final.odb CHECKS_DIR=build/compact/checks DESIGN_JSON=derivatives/pipes4/design.json STAGE=final FLOW_SETTINGS=derivatives/compact/settings.tcl"
says = "SCAN SHIFT FAILED"
needs = ["build/compact/final.v"]

[[fault]]
patch = "tests/cases/faults/commit_hold_reset.patch"
build = "make pipes4-rtl"
command = "make check-four-state DB=build/compact/final.odb CHECKS_DIR=build/compact/checks DESIGN_JSON=derivatives/pipes4/design.json STAGE=final FLOW_SETTINGS=derivatives/compact/settings.tcl"
says = "FOUR STATE FAILED"

[[fault]]
patch = "tests/cases/faults/loop_period_cut.patch"
command = "make check-loops DB=build/compact/final.odb CHECKS_DIR=build/compact/checks DESIGN_JSON=derivatives/pipes4/design.json STAGE=final FLOW_SETTINGS=derivatives/compact/settings.tcl"
says = "LOOP SLACK FAILED"
needs = ["build/compact/final.odb", "build/compact/final.spef"]

[[fault]]
name = "halve_cells"
build = "DB=build/compact/final.odb openroad -no_splash -exit tests/cases/faults/halve_cells.tcl"
command = "make check-cells PLANNED_CELLS=64000 DB=build/compact/final.odb CHECKS_DIR=build/compact/checks DESIGN_JSON=derivatives/pipes4/design.json STAGE=final FLOW_SETTINGS=derivatives/compact/settings.tcl"
says = "PLACED CELLS FAILED"
needs = ["build/compact/final.odb"]

[[fault]]
name = "hardened_block"
build = "DB=build/compact/final.odb openroad -no_splash -exit tests/cases/faults/hardened_block.tcl"
command = "make check-cells PLANNED_CELLS=64000 DB=build/compact/final.odb CHECKS_DIR=build/compact/checks DESIGN_JSON=derivatives/pipes4/design.json STAGE=final FLOW_SETTINGS=derivatives/compact/settings.tcl"
says = "need flat timing across the levels"
needs = ["build/compact/final.odb"]

[[fault]]
name = "slvt_share"
build = "DB=build/compact/final.odb openroad -no_splash -exit tests/cases/faults/slvt_share.tcl"
command = "make check-floorplan DB=build/compact/final.odb CHECKS_DIR=build/compact/checks DESIGN_JSON=derivatives/pipes4/design.json STAGE=final FLOW_SETTINGS=derivatives/compact/settings.tcl"
says = "more than 32%"
needs = ["build/compact/final.odb"]

[[fault]]
name = "release_model"
build = "cp views/rate_estimator_ff.lib build/compact/views/rate_estimator_pipes4_compact_ff.lib"
command = "make check-model-arrival DB=build/compact/final.odb CHECKS_DIR=build/compact/checks FLOW_SETTINGS=derivatives/compact/settings.tcl MODEL=build/compact/views/rate_estimator_pipes4_compact_ff.lib"
says = "MODEL ARRIVAL FAILED"
needs = ["build/compact/final.odb", "build/compact/final.spef", "build/compact/views/rate_estimator_pipes4_compact_ff.lib"]

[[fault]]
name = "view_name_twice"
build = "python3 tests/cases/faults/view_name_twice.py build/compact/views_raw/rate_estimator.lef"
command = "python3 derivatives/pipes4/views.py build/compact/views_raw/rate_estimator.lef build/compact/views_fault.lef"
says = "VIEWS FAILED"
needs = ["build/compact/views_raw/rate_estimator.lef"]
