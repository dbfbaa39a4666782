include = ["signoff/dse.limits.toml", "signoff/dse_common.toml"]
design = "design.json"
patience = 4

# The late-kit ECO on the frozen build: the same RTL, constraints and limits, the kit's banned
# cells replaced, and the raised M2 to M7 capacitance in the extraction rules.
[files]
synth = "build/dse/1_synth.v"
odb = "build/dse_eco/6_final.odb"
gds = "build/dse_eco/6_final.gds"

# CORNERS
[[corner]]
name = "SS"
rcx = "build/kit/rcx_patterns.rules"

[[corner]]
name = "TT"
rcx = "build/kit/rcx_patterns.rules"

[[corner]]
name = "FF"
rcx = "build/kit/rcx_patterns.rules"

# FROZEN BUILD
[frozen]
start = "build/dse/6_final.odb"
keep = ["ports", "pin_order", "outline"]

# ECO TARGETS
# Changed instances against the frozen build's placed cells, which are the ECO's less what it
# added and plus what it removed.
[[goal]]
figure = "eco_changed_percent"
value = "100.0 * (cells_added + cells_removed + cells_resized) / (placed_cells - cells_added + cells_removed)"
max = 10.0

# The kit's banned cells are not a sign-off figure. The project's own check counts them on the
# ECO database of every Vt: make eco-banned, a step of make signoff that fails the run on any
# banned instance, and make eco-banned-fails, which must fail on the frozen build that still
# holds them.
