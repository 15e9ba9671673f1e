# mutant 93: request_waited stuck at 0
s/request_waited <= head_valid & !grant & (request_waited | request_valid);/request_waited <= 1'b0;/
