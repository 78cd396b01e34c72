# The shift constraints with hold cut between the two clocks wholesale, scan steps included
s/-to \[crossing_endpoints core_clk\]/-to [get_clocks core_clk]/
s/-to \[crossing_endpoints apb_clk\]/-to [get_clocks apb_clk]/
