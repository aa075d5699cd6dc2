# ============================================================================
# credit_scheduler.toml   sign-off configuration, base revision
# ============================================================================

include = "signoff/credit_scheduler.limits.toml"
design  = "design.json"

# kit register file, with a model written from its Liberty view
[[macro]]
name  = "fakeregfile_64x64"
model = ["macros/fakeregfile_64x64.sv"]

# functional and scan shift modes
[[mode]]
name = "func"
sdc  = ["constraints/credit_scheduler_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/credit_scheduler_shift.sdc"]

# flow results, through the last stage of the flow; a stage's database can
# be judged early with -D stage=4_cts
[vars]
results = "build/flow/results/asap7/credit_scheduler/base"
stage   = "6_final"

[files]
synth = "$results/1_2_yosys.v"
odb   = "$results/$stage.odb"
gds   = "$results/$stage.gds"

# scan flip-flops are swapped in and stitched on the placed database
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flip-flops replace the plain ones after floorplan, and chains are stitched after global placement"

# record bits that the interface specification lists as ignored
[[allow]]
what   = "unread_input"
names  = ["req_data[20]", "req_data[21]", "req_data[22]", "req_data[23]", "req_data[29]",
          "req_data[30]", "req_data[31]", "req_data[48]", "req_data[49]", "req_data[50]",
          "req_data[51]", "req_data[52]", "req_data[53]", "req_data[54]", "req_data[55]",
          "req_data[56]", "req_data[57]", "req_data[58]", "req_data[59]", "req_data[60]",
          "req_data[61]", "arr_data[8]", "arr_data[9]", "arr_data[10]", "arr_data[11]",
          "arr_data[12]", "arr_data[13]", "arr_data[14]", "arr_data[15]", "arr_data[20]",
          "arr_data[21]", "arr_data[22]", "arr_data[23]", "arr_data[29]", "arr_data[30]",
          "arr_data[31]"]
reason = "ignored bits of the request, configuration and arrival records; no register uses request data bits 23:20 or 31:29"

# reference time into the core domain
[[crossing]]
scheme = "synchroniser"
from   = ["u_reference_ticker.count_gray", "u_reference_ticker.running"]
reason = "Gray-coded reference count and running flag, each through a two-stage synchronizer"

# resets
[[crossing]]
scheme = "other"
modes  = ["shift"]
from   = ["core_rst_n", "ref_rst_n"]
reason = "with test_mode high the reset synchronizers pass each pin straight to the flip-flops"

[[crossing]]
scheme = "reset"
modes  = ["func"]
from   = ["core_rst_n", "ref_rst_n"]
reason = "asynchronous assertion, release through each domain's own reset synchronizer"

# supply bumps in a checkerboard over the block, 50 um apart for each rail,
# each one modelled as points along the M9 straps under its 16 um pad
[power]
mode = "func"
sources.VDD = [
  ["M9", 20.96, 19.0], ["M9", 20.96, 25.0], ["M9", 20.96, 31.0], ["M9", 32.16, 19.0],
  ["M9", 32.16, 25.0], ["M9", 32.16, 31.0], ["M9", 76.96, 19.0], ["M9", 76.96, 25.0],
  ["M9", 76.96, 31.0], ["M9", 121.76, 19.0], ["M9", 121.76, 25.0], ["M9", 121.76, 31.0],
  ["M9", 132.96, 19.0], ["M9", 132.96, 25.0], ["M9", 132.96, 31.0], ["M9", 177.76, 19.0],
  ["M9", 177.76, 25.0], ["M9", 177.76, 31.0], ["M9", 20.96, 69.0], ["M9", 20.96, 75.0],
  ["M9", 20.96, 81.0], ["M9", 32.16, 69.0], ["M9", 32.16, 75.0], ["M9", 32.16, 81.0],
  ["M9", 76.96, 69.0], ["M9", 76.96, 75.0], ["M9", 76.96, 81.0], ["M9", 121.76, 69.0],
  ["M9", 121.76, 75.0], ["M9", 121.76, 81.0], ["M9", 132.96, 69.0], ["M9", 132.96, 75.0],
  ["M9", 132.96, 81.0], ["M9", 177.76, 69.0], ["M9", 177.76, 75.0], ["M9", 177.76, 81.0],
  ["M9", 20.96, 119.0], ["M9", 32.16, 119.0], ["M9", 76.96, 119.0], ["M9", 121.76, 119.0],
  ["M9", 132.96, 119.0], ["M9", 177.76, 119.0],
]
sources.VSS = [
  ["M9", 4.16, 6.0], ["M9", 48.96, 6.0], ["M9", 93.76, 6.0], ["M9", 104.96, 6.0],
  ["M9", 149.76, 6.0], ["M9", 4.16, 44.0], ["M9", 4.16, 50.0], ["M9", 4.16, 56.0],
  ["M9", 48.96, 44.0], ["M9", 48.96, 50.0], ["M9", 48.96, 56.0], ["M9", 93.76, 44.0],
  ["M9", 93.76, 50.0], ["M9", 93.76, 56.0], ["M9", 104.96, 44.0], ["M9", 104.96, 50.0],
  ["M9", 104.96, 56.0], ["M9", 149.76, 44.0], ["M9", 149.76, 50.0], ["M9", 149.76, 56.0],
  ["M9", 4.16, 94.0], ["M9", 4.16, 100.0], ["M9", 4.16, 106.0], ["M9", 48.96, 94.0],
  ["M9", 48.96, 100.0], ["M9", 48.96, 106.0], ["M9", 93.76, 94.0], ["M9", 93.76, 100.0],
  ["M9", 93.76, 106.0], ["M9", 104.96, 94.0], ["M9", 104.96, 100.0], ["M9", 104.96, 106.0],
  ["M9", 149.76, 94.0], ["M9", 149.76, 100.0], ["M9", 149.76, 106.0],
]

# frozen outline (README, RTL freeze and outline): the final drop must fit
# the same die and core
[[goal]]
figure = "die_width_um"
min    = 182.249
max    = 182.251

[[goal]]
figure = "die_height_um"
min    = 121.499
max    = 121.501

[[goal]]
figure = "core_area_um2"
max    = 20849.9
