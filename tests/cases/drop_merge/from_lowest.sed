# A merge that ignores its pointer and always grants the lowest valid slice
s/upper\[s\] = 3'(s) >= pointer;/upper[s] = 1'b1;/
