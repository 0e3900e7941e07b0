blk_typical.lib of the hand-off cases
