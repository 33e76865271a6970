# bad input for the flat design's parasitics: the top's extraction read
# again after the slices', as the flat scripts once read them, which puts
# the top's part of each net across a slice edge in place of the whole net
read_spef $::env(TOP_PARASITICS)/$cells.spef
