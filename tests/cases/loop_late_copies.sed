# Decision copies loaded one cycle late, which stretches the loop to three cycles
s/        copy_load\[c\] <= combined_valid & ~copy_load\[c\];/        copy_load[c] <= slice_load \& ~copy_load[c];/
