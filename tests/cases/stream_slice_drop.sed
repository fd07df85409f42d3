s/in_ready <= drain | (in_ready & ~in_valid);/in_ready <= 1'b1;/
