# Cardona-TQ sign-off configuration, B0 outline
include = ["signoff/tq_b0.limits.toml", "signoff/tq_common.toml"]
name = "tq-$variant"
design = "design.json"
# Tool time-outs stretched for a netlist of about 300,000 cells
patience = 6

[vars]
variant = "b0"

[files]
# B0 has no synthesis of its own
synth = "build/flow/results/asap7/tq/a0/1_2_yosys.v"
odb = "build/flow/results/asap7/tq/$variant/6_final.odb"
gds = "build/flow/results/asap7/tq/$variant/6_final.gds"

# B0 is placed and routed again from A0's final netlist
[frozen]
start = "build/flow/results/asap7/tq/a0/6_final.odb"
keep = ["ports", "logic", "pin_order"]
reason = "the specification freezes the RTL and the scan-inserted netlist apart from sizing and buffering, and B0 keeps A0's ports and pin order"
