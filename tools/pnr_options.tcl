# Options of the router's own, read by the layout scripts through the
# variables below. Another tool leaves them empty.

# Copies of integrated clock gates at their register clusters
set clock_tree_options {-clone_clock_gates}

# The router's own noise cures buffer every net into or over a hardened block
# for sharper edges, which no limit of the design or of sign-off asks for. On
# the top of release 1.1 they put 22,893 buffers on 17,857 nets at global
# route (RSZ-9972). Slew, load, fanout and wire length are still repaired.
set design_settings {
  {set_signoff_parts -noise_cures 0}
}
