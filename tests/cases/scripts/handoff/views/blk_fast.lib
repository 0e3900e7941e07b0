blk_fast.lib of the hand-off cases
