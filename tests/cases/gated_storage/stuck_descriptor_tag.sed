# Damages: descriptor_fifo.sv
# Bit 12 of descriptor entry 5 (tag bit 0) stuck at 1, a mutant that the locked bench and the lockstep leave alive.
s/assign entries\[entry\] = entry_q;/assign entries[entry] = (entry == 5) ? descriptor_t'(entry_q | ($bits(descriptor_t))'(1 << 12)) : entry_q;/
