read_db $::env(STAGE_IN)

# the routed partition as the top places and routes it; its own abstract merges the wires at its pin row
# into obstructions that cover the pins
source $::env(LAYOUT_HOOKS)
write_block_abstract $::env(LEF_OUT)
