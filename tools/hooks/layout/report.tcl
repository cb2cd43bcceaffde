# laypnr: reports and timing views read the layout by the tables alone, with couplings to ground, as
# sign-off does. The aim of the constraints hook stays for the repair steps; its default coupling factor
# of 2 read the routed top 1.17 ns worse than sign-off on the partitions' long response nets.
set_signoff_aim -share 1.0 -early 1 -coupling 1 -stacks 0 -ports 0
