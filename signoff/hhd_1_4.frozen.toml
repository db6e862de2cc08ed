# Written by the functional ECO stage (flow/functional_eco.tcl). signoff/hhd_1_4.frozen.toml is a
# committed copy, which make addressed-frozen-list holds equal to the rebuilt one.
[frozen]
reason = "the functional ECO of release 1.4 sweeps the logic that its changed registers no longer read"
except = [
]
