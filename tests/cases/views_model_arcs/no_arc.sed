s/^\(lkp_valid\thold\)\t.*/\1\tnone/
