# Top-level sign-off

include = ["signoff/nile_idm.limits.toml", "signoff/nile_idm.power.toml", "signoff/nile_idm.shared.toml"]
design = "designs/nile_idm.json"

[files]
synth = "build/nile_idm/synth/nile_idm.v"
def = "build/nile_idm/final/nile_idm.def"
gds = "build/nile_idm/final/nile_idm.gds"

# Functional mode comes first, as the main mode
[[mode]]
name = "func"
sdc = ["constraints/nile_idm.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/nile_idm.shift.sdc"]

# Release 2.0 goal (plan, section Release 2.0: the 1.2 GHz grade)
# Power at 833 ps stays within release 1.4's 121.95 mW scaled by 909/833, plus 5%.
[[goal]]
figure = "power_mw"
max = 139.72

# Release 2.1 goal (plan, section Release 2.1: area and hold recovery)
# The macros' fixed figures carry most of the power, so the own cells get a
# goal of their own, release 2.0's 4.602 mW plus 2%.
[[goal]]
figure = "own_power_mw"
value = "power_mw - macro_power_mw"
max = 4.69
