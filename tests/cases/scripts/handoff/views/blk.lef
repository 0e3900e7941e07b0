blk.lef of the hand-off cases
