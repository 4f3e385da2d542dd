# rows stop 2 um short of every macro, which leaves the SRAM pins and partition edges reachable
cut_rows -halo_width_x 2 -halo_width_y 2
