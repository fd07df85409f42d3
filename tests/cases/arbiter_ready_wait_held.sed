s/^\( *\)ready_wait_3 <= ready_wait_2;/\1;/
