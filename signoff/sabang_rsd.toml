# ----------------------------------------------------------------------------
# sabang_rsd.toml  Sign-off configuration of the decoder block, 1,066.7 MHz grade
# ----------------------------------------------------------------------------

include = ["signoff/sabang_rsd.limits.toml", "signoff/sabang_rsd_common.toml", "signoff/power_sources.toml"]

# ============================================================================
# Modes
# ============================================================================

[[mode]]
name = "func"
sdc  = ["constraints/func.sdc"]
vars = { SABANG_GRADE = "1066" }

[[mode]]
name = "shift"
sdc  = ["constraints/shift.sdc"]
vars = { SABANG_GRADE = "1066" }

# ============================================================================
# Power
# ============================================================================

# The workload run at the grade's core period, the bench's default
[power]
workload = "test=workload"

# Release 1.5 target, kept for release 1.6: 10% below release 1.4's
# 32.13 mW (specification, section "Power")
[[goal]]
figure = "power_mw"
max    = 28.9
