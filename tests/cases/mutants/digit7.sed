s/| ({17{beta_two\[digit\]}} & {delta_value_q, 1'b0});/| (({17{beta_two[digit]}} \& {delta_value_q, 1'b0}) | 17'((LANE == 0) \&\& (digit == 7)));/
