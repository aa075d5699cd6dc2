# ============================================================================
# credit_scheduler_port_priority.toml   sign-off, per-port priority ECO
# ============================================================================

# The ECO is made by eco/port_priority.mk on the drop's final database, from
# a copy under build/port_priority with the drop's patches and its own, and
# judged from the project's root, so its files are named from here.
include = ["signoff/credit_scheduler.limits.toml", "signoff/credit_scheduler_power.toml"]
name    = "credit_scheduler_port_priority"
design  = "build/port_priority/design.json"

# kit register file, with a model written from its Liberty view
[[macro]]
name  = "fakeregfile_64x64"
model = ["build/port_priority/src/macros/fakeregfile_64x64.sv"]

# functional and scan shift modes
[[mode]]
name = "func"
sdc  = ["build/port_priority/src/constraints/credit_scheduler_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["build/port_priority/src/constraints/credit_scheduler_shift.sdc"]

# ECO results; the resynthesized patched RTL is the netlist for equivalence
[vars]
results = "build/port_priority/build/flow/results/asap7/credit_scheduler/base"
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

# the drop's final database, whose cells stay where they are
[frozen]
start  = "build/drop/build/flow/results/asap7/credit_scheduler/base/6_final.odb"
keep   = ["pins", "pin_order", "outline", "placement"]
except = ["u_config_registers/_0871_", "u_matcher/_05899_", "u_matcher/_11028_", "u_matcher/fanout10050",
          "u_matcher/fanout9856", "u_matcher/fanout9857", "u_matcher/fanout9858", "u_matcher/fanout9859",
          "u_matcher/fanout9937", "u_matcher/fanout9938", "u_matcher/fanout9939", "u_matcher/fanout9940",
          "u_matcher/place7136", "u_matcher/place7137", "u_matcher/place7138", "u_matcher/place7139",
          "u_matcher/place7140", "u_matcher/place7141", "u_matcher/place7142", "u_matcher/place7143",
          "u_matcher/place7144", "u_matcher/place7145", "u_matcher/place7146", "u_matcher/place7147",
          "u_matcher/place7148", "u_matcher/place7149", "u_matcher/place7150",
          "u_matcher/priority_active$_SDFFE_PN0P_", "u_matcher/wire10051", "u_matcher/wire10052"]
reason = """the per-port flags replace the matcher's one priority flag, so that flag, its next-state gates and \
the buffer tree to its 512 request terms are removed"""

[[goal]]
figure = "cells_moved"
max    = 0

# the change's cells and nets as the block specification derives them
[[goal]]
figure = "cells_added"
max    = 160

[[goal]]
figure = "nets_rerouted"
max    = 303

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

# power on the workload, as for the drop
[[goal]]
figure = "power_mw"
max    = 72

[[goal]]
figure = "bench_grants_per_kcycle_priority"
min    = 2600

# ============================================================================
# Faults
# ============================================================================

# D1: a lone high-priority grant moves the port's shared pointer
[[fault]]
name  = "port_priority_pointer_pulled"
patch = "signoff/faults/port_priority_pointer_pulled.patch"
fails = "bench:run/test=priority"

# D1: a lone high-priority grant moves the source's shared pointer
[[fault]]
name  = "port_priority_accept_pulled"
patch = "signoff/faults/port_priority_accept_pulled.patch"
fails = "bench:run/test=priority"

# D3: the enable follows bit 16 of every identifier write
[[fault]]
name  = "port_priority_in_chip_id"
patch = "signoff/faults/port_priority_in_chip_id.patch"
fails = "bench:run/test=priority"

# Comparison with release 1.1's drop: the port bits reach the matcher every
# clock, not only at cycle_end
[[fault]]
name    = "port_bits_every_clock"
patch   = "signoff/faults/port_bits_every_clock.patch"
command = "make compare-port-priority PORT_PRIORITY_SOURCE=build/port_priority/src PORT_PRIORITY_THREADS=2"
says    = "setting A first differs"

# Comparison with release 1.1's drop: each port's grant arbiter takes its
# neighbour's port bit
[[fault]]
name    = "port_bit_neighbour"
patch   = "signoff/faults/port_bit_neighbour.patch"
command = "make compare-port-priority PORT_PRIORITY_SOURCE=build/port_priority/src PORT_PRIORITY_THREADS=2"
says    = "setting A first differs"
