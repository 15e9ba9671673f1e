# request_waited stuck at 1, which the snoop pipe sees
s/request_waited <= .*;/request_waited <= 1'b1;/
