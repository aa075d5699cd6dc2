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
