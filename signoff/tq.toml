# Cardona-TQ sign-off configuration, A0 outline
include = ["signoff/tq.limits.toml", "signoff/tq_common.toml"]
name = "tq-$variant"
design = "design.json"
# Tool time-outs stretched for a netlist of about 300,000 cells
patience = 6

[vars]
variant = "a0"

[files]
synth = "build/flow/results/asap7/tq/$variant/1_2_yosys.v"
odb = "build/flow/results/asap7/tq/$variant/6_final.odb"
gds = "build/flow/results/asap7/tq/$variant/6_final.gds"

