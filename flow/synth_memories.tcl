# Memories to flip-flops ahead of synthesis
#
# The memory passes of synth widen rows, drop constant columns and fold read registers into ports before
# memory_map, and the flip-flops then carry word and bit numbers of other contents than the RTL's
# (u_ccp.out_entry[1][5] held the RTL's out_entry[2][5]). Mapped here, each word keeps its own name.
memory_collect
memory_map
opt_clean -purge
