# Column derivative sign-off

include = ["signoff/nile_idm_column.limits.toml", "signoff/nile_idm_column.power.toml", "signoff/nile_idm.shared.toml"]
design = "designs/nile_idm_column.json"

[files]
synth = "build/nile_idm/synth/nile_idm.v"
def = "build/nile_idm_column/final/nile_idm_column.def"
gds = "build/nile_idm_column/final/nile_idm_column.gds"

# Functional mode comes first, as the main mode
[[mode]]
name = "func"
sdc = ["constraints/nile_idm_column.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/nile_idm_column.shift.sdc"]

# Power at TT on the workload (plan, section Release 3.0: the column
# derivative)
# The partitions and banks are those of release 2.1, 127.03 mW, so the own
# cells' bound of 2.1's 4.562 mW plus 10% for the longer buses and trunk sets
# the total as well.
[[goal]]
figure = "power_mw"
max = 132.05

[[goal]]
figure = "own_power_mw"
value = "power_mw - macro_power_mw"
max = 5.02

# Outline of the column derivative, frozen from its first full pass within
# the slot of 175 by 380 um (plan, section Release 3.0: the column
# derivative), which the die area alone would not hold
[[goal]]
figure = "die_width_um"
max = 153.792

[[goal]]
figure = "die_height_um"
max = 379.08
