6_final.v of the hand-off cases
