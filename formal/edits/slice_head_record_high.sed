s/assign head_record = fetch_cell == 11'd1;/assign head_record = 1'b1;/
