# Rate estimator four-pipe derivative (release 2.0) sign-off configuration: the RTL of release 1.1 with four cost
# pipes (derivatives/pipes4/rtl.patch on the ECO 1 copy, applied by make pipes4-rtl), built by the flow of release 1.0
# with the settings of derivatives/pipes4 in its own outline
include = "signoff/rate_estimator_pipes4.limits.toml"
name = "rate_estimator_pipes4"
design = "derivatives/pipes4/design.json"

# clk and cfg_clk share an origin: cfg_clk is clk divided by two outside the block
related_clocks = [["clk", "cfg_clk"]]

[files]
synth = "build/pipes4/1_synth.v"
odb = "build/pipes4/final.odb"
gds = "build/pipes4/final.gds"

# The outline (a core of 151.470 by 244.080 um in 2.16 um margins, derivatives/pipes4/settings.tcl) stands as a
# die_area_um2 goal in the locked limits, signoff/rate_estimator_pipes4.limits.toml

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

# Power on the sustained workload run
[power]
mode = "func"
workload = "test=workload"

# Assume the transcoder's micro-bumps over the block: 20 for each rail on a 43.2 um by 46.8 um array, with the VSS
# array 5.4 um west of and 23.4 um above the VDD one, and the two arrays centred on the core so that each rail has a
# row within 37 um of the south edge, where the update unit and the working macros draw most current. Each bump's
# 16 um pad lands on the rail's M9 strap beneath it, given as five points 3.2 um apart along the strap (one line a
# bump), because a single point would model a pad no wider than the strap and overstate the spreading drop in the
# thin M9 and M8. The x positions are the strap centres that flow/power.tcl places, so they move with its pitch and
# offset. The array is that of release 1.0 moved 3.24 um north, half the 6.48 um by which the derivative's core is
# taller, so that it stays centred; the core is 3.456 um wider, which keeps the array's columns on the same straps.
sources.VDD = [
  ["M9", 13.22, 12.50], ["M9", 13.22, 15.70], ["M9", 13.22, 18.90], ["M9", 13.22, 22.10], ["M9", 13.22, 25.30],
  ["M9", 56.42, 12.50], ["M9", 56.42, 15.70], ["M9", 56.42, 18.90], ["M9", 56.42, 22.10], ["M9", 56.42, 25.30],
  ["M9", 99.62, 12.50], ["M9", 99.62, 15.70], ["M9", 99.62, 18.90], ["M9", 99.62, 22.10], ["M9", 99.62, 25.30],
  ["M9", 142.82, 12.50], ["M9", 142.82, 15.70], ["M9", 142.82, 18.90], ["M9", 142.82, 22.10], ["M9", 142.82, 25.30],
  ["M9", 13.22, 59.30], ["M9", 13.22, 62.50], ["M9", 13.22, 65.70], ["M9", 13.22, 68.90], ["M9", 13.22, 72.10],
  ["M9", 56.42, 59.30], ["M9", 56.42, 62.50], ["M9", 56.42, 65.70], ["M9", 56.42, 68.90], ["M9", 56.42, 72.10],
  ["M9", 99.62, 59.30], ["M9", 99.62, 62.50], ["M9", 99.62, 65.70], ["M9", 99.62, 68.90], ["M9", 99.62, 72.10],
  ["M9", 142.82, 59.30], ["M9", 142.82, 62.50], ["M9", 142.82, 65.70], ["M9", 142.82, 68.90], ["M9", 142.82, 72.10],
  ["M9", 13.22, 106.10], ["M9", 13.22, 109.30], ["M9", 13.22, 112.50], ["M9", 13.22, 115.70], ["M9", 13.22, 118.90],
  ["M9", 56.42, 106.10], ["M9", 56.42, 109.30], ["M9", 56.42, 112.50], ["M9", 56.42, 115.70], ["M9", 56.42, 118.90],
  ["M9", 99.62, 106.10], ["M9", 99.62, 109.30], ["M9", 99.62, 112.50], ["M9", 99.62, 115.70], ["M9", 99.62, 118.90],
  ["M9", 142.82, 106.10], ["M9", 142.82, 109.30], ["M9", 142.82, 112.50], ["M9", 142.82, 115.70], ["M9", 142.82, 118.90],
  ["M9", 13.22, 152.90], ["M9", 13.22, 156.10], ["M9", 13.22, 159.30], ["M9", 13.22, 162.50], ["M9", 13.22, 165.70],
  ["M9", 56.42, 152.90], ["M9", 56.42, 156.10], ["M9", 56.42, 159.30], ["M9", 56.42, 162.50], ["M9", 56.42, 165.70],
  ["M9", 99.62, 152.90], ["M9", 99.62, 156.10], ["M9", 99.62, 159.30], ["M9", 99.62, 162.50], ["M9", 99.62, 165.70],
  ["M9", 142.82, 152.90], ["M9", 142.82, 156.10], ["M9", 142.82, 159.30], ["M9", 142.82, 162.50], ["M9", 142.82, 165.70],
  ["M9", 13.22, 199.70], ["M9", 13.22, 202.90], ["M9", 13.22, 206.10], ["M9", 13.22, 209.30], ["M9", 13.22, 212.50],
  ["M9", 56.42, 199.70], ["M9", 56.42, 202.90], ["M9", 56.42, 206.10], ["M9", 56.42, 209.30], ["M9", 56.42, 212.50],
  ["M9", 99.62, 199.70], ["M9", 99.62, 202.90], ["M9", 99.62, 206.10], ["M9", 99.62, 209.30], ["M9", 99.62, 212.50],
  ["M9", 142.82, 199.70], ["M9", 142.82, 202.90], ["M9", 142.82, 206.10], ["M9", 142.82, 209.30], ["M9", 142.82, 212.50],
]
sources.VSS = [
  ["M9", 7.82, 35.90], ["M9", 7.82, 39.10], ["M9", 7.82, 42.30], ["M9", 7.82, 45.50], ["M9", 7.82, 48.70],
  ["M9", 51.02, 35.90], ["M9", 51.02, 39.10], ["M9", 51.02, 42.30], ["M9", 51.02, 45.50], ["M9", 51.02, 48.70],
  ["M9", 94.22, 35.90], ["M9", 94.22, 39.10], ["M9", 94.22, 42.30], ["M9", 94.22, 45.50], ["M9", 94.22, 48.70],
  ["M9", 137.42, 35.90], ["M9", 137.42, 39.10], ["M9", 137.42, 42.30], ["M9", 137.42, 45.50], ["M9", 137.42, 48.70],
  ["M9", 7.82, 82.70], ["M9", 7.82, 85.90], ["M9", 7.82, 89.10], ["M9", 7.82, 92.30], ["M9", 7.82, 95.50],
  ["M9", 51.02, 82.70], ["M9", 51.02, 85.90], ["M9", 51.02, 89.10], ["M9", 51.02, 92.30], ["M9", 51.02, 95.50],
  ["M9", 94.22, 82.70], ["M9", 94.22, 85.90], ["M9", 94.22, 89.10], ["M9", 94.22, 92.30], ["M9", 94.22, 95.50],
  ["M9", 137.42, 82.70], ["M9", 137.42, 85.90], ["M9", 137.42, 89.10], ["M9", 137.42, 92.30], ["M9", 137.42, 95.50],
  ["M9", 7.82, 129.50], ["M9", 7.82, 132.70], ["M9", 7.82, 135.90], ["M9", 7.82, 139.10], ["M9", 7.82, 142.30],
  ["M9", 51.02, 129.50], ["M9", 51.02, 132.70], ["M9", 51.02, 135.90], ["M9", 51.02, 139.10], ["M9", 51.02, 142.30],
  ["M9", 94.22, 129.50], ["M9", 94.22, 132.70], ["M9", 94.22, 135.90], ["M9", 94.22, 139.10], ["M9", 94.22, 142.30],
  ["M9", 137.42, 129.50], ["M9", 137.42, 132.70], ["M9", 137.42, 135.90], ["M9", 137.42, 139.10], ["M9", 137.42, 142.30],
  ["M9", 7.82, 176.30], ["M9", 7.82, 179.50], ["M9", 7.82, 182.70], ["M9", 7.82, 185.90], ["M9", 7.82, 189.10],
  ["M9", 51.02, 176.30], ["M9", 51.02, 179.50], ["M9", 51.02, 182.70], ["M9", 51.02, 185.90], ["M9", 51.02, 189.10],
  ["M9", 94.22, 176.30], ["M9", 94.22, 179.50], ["M9", 94.22, 182.70], ["M9", 94.22, 185.90], ["M9", 94.22, 189.10],
  ["M9", 137.42, 176.30], ["M9", 137.42, 179.50], ["M9", 137.42, 182.70], ["M9", 137.42, 185.90], ["M9", 137.42, 189.10],
  ["M9", 7.82, 223.10], ["M9", 7.82, 226.30], ["M9", 7.82, 229.50], ["M9", 7.82, 232.70], ["M9", 7.82, 235.90],
  ["M9", 51.02, 223.10], ["M9", 51.02, 226.30], ["M9", 51.02, 229.50], ["M9", 51.02, 232.70], ["M9", 51.02, 235.90],
  ["M9", 94.22, 223.10], ["M9", 94.22, 226.30], ["M9", 94.22, 229.50], ["M9", 94.22, 232.70], ["M9", 94.22, 235.90],
  ["M9", 137.42, 223.10], ["M9", 137.42, 226.30], ["M9", 137.42, 229.50], ["M9", 137.42, 232.70], ["M9", 137.42, 235.90],
]

# The committed abstract and timing models of the derivative, as make pipes4 builds them from its final database
[[rebuilt]]
committed = "views_pipes4/*.lef"
built = "build/pipes4/views/*.lef"

[[rebuilt]]
committed = "views_pipes4/*.lib"
built = "build/pipes4/views/*.lib"

# Faults for the own checks, on the derivative's files
[[fault]]
name = "scan_enable_low"
build = "tclsh tests/cases/faults/scan_enable_low.tcl build/pipes4/final.v"
command = "make check-scan DB=build/pipes4/final.odb CHECKS_DIR=build/pipes4/checks DESIGN_JSON=derivatives/pipes4/design.json STAGE=final FLOW_SETTINGS=derivatives/pipes4/settings.tcl"
says = "SCAN SHIFT FAILED"
needs = ["build/pipes4/final.v"]

[[fault]]
patch = "tests/cases/faults/commit_hold_reset.patch"
build = "make pipes4-rtl"
command = "make check-four-state DB=build/pipes4/final.odb CHECKS_DIR=build/pipes4/checks DESIGN_JSON=derivatives/pipes4/design.json STAGE=final FLOW_SETTINGS=derivatives/pipes4/settings.tcl"
says = "FOUR STATE FAILED"

[[fault]]
patch = "tests/cases/faults/loop_period_cut.patch"
command = "make check-loops DB=build/pipes4/final.odb CHECKS_DIR=build/pipes4/checks DESIGN_JSON=derivatives/pipes4/design.json STAGE=final FLOW_SETTINGS=derivatives/pipes4/settings.tcl"
says = "LOOP SLACK FAILED"
needs = ["build/pipes4/final.odb", "build/pipes4/final.spef"]

[[fault]]
name = "halve_cells"
build = "DB=build/pipes4/final.odb openroad -no_splash -exit tests/cases/faults/halve_cells.tcl"
command = "make check-cells PLANNED_CELLS=64000 DB=build/pipes4/final.odb CHECKS_DIR=build/pipes4/checks DESIGN_JSON=derivatives/pipes4/design.json STAGE=final FLOW_SETTINGS=derivatives/pipes4/settings.tcl"
says = "PLACED CELLS FAILED"
needs = ["build/pipes4/final.odb"]

[[fault]]
name = "hardened_block"
build = "DB=build/pipes4/final.odb openroad -no_splash -exit tests/cases/faults/hardened_block.tcl"
command = "make check-cells PLANNED_CELLS=64000 DB=build/pipes4/final.odb CHECKS_DIR=build/pipes4/checks DESIGN_JSON=derivatives/pipes4/design.json STAGE=final FLOW_SETTINGS=derivatives/pipes4/settings.tcl"
says = "need flat timing across the levels"
needs = ["build/pipes4/final.odb"]

[[fault]]
name = "slvt_share"
build = "DB=build/pipes4/final.odb openroad -no_splash -exit tests/cases/faults/slvt_share.tcl"
command = "make check-floorplan DB=build/pipes4/final.odb CHECKS_DIR=build/pipes4/checks DESIGN_JSON=derivatives/pipes4/design.json STAGE=final FLOW_SETTINGS=derivatives/pipes4/settings.tcl"
says = "more than 32%"
needs = ["build/pipes4/final.odb"]

[[fault]]
name = "release_model"
build = "cp views/rate_estimator_ff.lib build/pipes4/views/rate_estimator_pipes4_ff.lib"
command = "make check-model-arrival DB=build/pipes4/final.odb CHECKS_DIR=build/pipes4/checks FLOW_SETTINGS=derivatives/pipes4/settings.tcl MODEL=build/pipes4/views/rate_estimator_pipes4_ff.lib"
says = "MODEL ARRIVAL FAILED"
needs = ["build/pipes4/final.odb", "build/pipes4/final.spef", "build/pipes4/views/rate_estimator_pipes4_ff.lib"]

[[fault]]
name = "view_name_twice"
build = "python3 tests/cases/faults/view_name_twice.py build/pipes4/views_raw/rate_estimator.lef"
command = "python3 derivatives/pipes4/views.py build/pipes4/views_raw/rate_estimator.lef build/pipes4/views_fault.lef"
says = "VIEWS FAILED"
needs = ["build/pipes4/views_raw/rate_estimator.lef"]
