# The merge takes the free data of a slice whose valid is high, and the slice's own data otherwise
s/slice_data_fed\[s\] = slice_valid\[s\] ? slice_data\[s\] : slice_data_free\[s\];/slice_data_fed[s] = slice_valid[s] ? slice_data_free[s] : slice_data[s];/
