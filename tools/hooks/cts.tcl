# laypnr's tree builder spends skew on data paths unless a limit bounds it
lappend ::tree_options -max_skew $::clock_max_skew -max_slew $::clock_max_slew
