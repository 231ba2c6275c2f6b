# the first AND gate of the patch becomes an OR gate
0,/^ AND2x2_ASAP7_75t_(L|R|SL) eco1_/s/^ AND2x2_ASAP7_75t_(L|R|SL) (eco1_)/ OR2x2_ASAP7_75t_\1 \2/
