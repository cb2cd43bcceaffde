# laypnr: without a bound its tree builder spends skew on timing
lappend flow(clock_tree_options) -max_skew $design(clock_max_skew)
