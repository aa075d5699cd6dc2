# ============================================================================
# credit_scheduler_priority.toml   sign-off configuration, priority drop
# ============================================================================

# The drop is built by eco/drop.mk in a patched copy under build/drop, and
# judged from the project's root, so its files are named from here.
include = ["signoff/credit_scheduler.limits.toml", "signoff/credit_scheduler_power.toml"]
name    = "credit_scheduler_priority"
design  = "build/drop/design.json"

# kit register file, with a model written from its Liberty view
[[macro]]
name  = "fakeregfile_64x64"
model = ["build/drop/src/macros/fakeregfile_64x64.sv"]

# functional and scan shift modes
[[mode]]
name = "func"
sdc  = ["build/drop/src/constraints/credit_scheduler_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["build/drop/src/constraints/credit_scheduler_shift.sdc"]

# flow results, through the last stage of the flow; a stage's database can
# be judged early with -D stage=4_cts
[vars]
results = "build/drop/build/flow/results/asap7/credit_scheduler/base"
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

# the base revision's outline and pins, which the drop must keep
[frozen]
start  = "build/flow/results/asap7/credit_scheduler/base/6_final.odb"
keep   = ["pins", "pin_order", "outline"]
reason = "the final drop is implemented in the base revision's frozen outline, pins and pin order"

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

# power on the workload with the register files' clocks gated (release 1.1)
[[goal]]
figure = "power_mw"
max    = 72

# throughput with priority matching enabled, as at enable 0
[[goal]]
figure = "bench_grants_per_kcycle_priority"
min    = 2600

# ============================================================================
# Faults
# ============================================================================

# D1: a lone high-priority grant moves the port's shared pointer
[[fault]]
name  = "priority_pointer_pulled"
patch = "signoff/faults/priority_pointer_pulled.patch"
fails = "bench:run/test=priority"

# D1: a lone high-priority grant moves the source's shared pointer
[[fault]]
name  = "priority_accept_pulled"
patch = "signoff/faults/priority_accept_pulled.patch"
fails = "bench:run/test=priority"

# D3: the enable follows bit 16 of every identifier write
[[fault]]
name  = "priority_in_chip_id"
patch = "signoff/faults/priority_in_chip_id.patch"
fails = "bench:run/test=priority"

# ============================================================================
# Hand-off views
# ============================================================================

# written by make views
[[rebuilt]]
committed = "views/credit_scheduler_priority/credit_scheduler_priority.lef"
built     = "build/views/credit_scheduler_priority/credit_scheduler_priority.lef"

[[rebuilt]]
committed = "views/credit_scheduler_priority/credit_scheduler_priority_SS.lib"
built     = "build/views/credit_scheduler_priority/credit_scheduler_priority_SS.lib"

[[rebuilt]]
committed = "views/credit_scheduler_priority/credit_scheduler_priority_TT.lib"
built     = "build/views/credit_scheduler_priority/credit_scheduler_priority_TT.lib"

[[rebuilt]]
committed = "views/credit_scheduler_priority/credit_scheduler_priority_FF.lib"
built     = "build/views/credit_scheduler_priority/credit_scheduler_priority_FF.lib"

[[rebuilt]]
committed = "views/credit_scheduler_priority/credit_scheduler_priority_shift_SS.lib"
built     = "build/views/credit_scheduler_priority/credit_scheduler_priority_shift_SS.lib"

[[rebuilt]]
committed = "views/credit_scheduler_priority/credit_scheduler_priority_shift_TT.lib"
built     = "build/views/credit_scheduler_priority/credit_scheduler_priority_shift_TT.lib"

[[rebuilt]]
committed = "views/credit_scheduler_priority/credit_scheduler_priority_shift_FF.lib"
built     = "build/views/credit_scheduler_priority/credit_scheduler_priority_shift_FF.lib"
