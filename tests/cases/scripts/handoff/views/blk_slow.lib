blk_slow.lib of the hand-off cases
