# Written by the metal-only ECO stage (scripts/metal_changes.py). signoff/hhd_1_2.frozen.toml is a
# committed copy, which make metal-frozen-list holds equal to the rebuilt one.
[frozen]
layers = ["V0", "V4", "M5", "V5", "M6", "V6", "M7", "V7", "M8", "V8", "M9", "V9"]

[[goal]]
figure = "nets_rerouted"
max = 14
