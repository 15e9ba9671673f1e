# the count test of hit0 stuck at 0
s/assign hit0   = tag0 == tag && count0 != 12'd0;/assign hit0   = tag0 == tag \&\& 1'b0;/
