# laypnr: steps time the layout by the tables alone, with couplings to ground, as sign-off does, and with
# the quiet factor of 1.01 on late data as a small margin. The default coupling factor of 2 read the
# partitions' long response nets up to 1.3 ns slower after the clock tree than at placement, so repair
# chased misses that sign-off never saw and the top's worst slack swung with each placement.
set_signoff_aim -placed -share 1.01
