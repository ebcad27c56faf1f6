# options that only laypnr has, for the top's layout stages

# laypnr's repairs buffer every net into or over a hardened block against switching neighbours, which no limit asks
# for. On the top's global routes that was 12,367 buffers in 10,627 nets, a quarter of the top's own cell area, so
# those cures are turned off. The setting is kept in the database
proc skip_block_noise_repair {} {
  set_signoff_parts -noise_cures 0
}

# the tree builder builds the latency set on a clock pin as skew from the rest of the tree, and then removes it.
# Without the option the pin would be timed as ideal
proc pin_latency_as_skew {} {
  list -latency_as_skew
}
