1_synth.v of the hand-off cases
