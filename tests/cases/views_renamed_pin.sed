# Symbol ready pin renamed in the abstract
s/^\(  PIN \|  END \)sym_ready$/\1sym_ready_n/
