# Issue-rate program without the chain, loaded by the testbench's microcode run
#
# The same program as dependent_alu_chain.uc with the chain left out, so that the
# difference in cycles per segment between the two is the chain's own cost.
# dependent_alu_plain.hex is generated from this file:
#   python3 ucode/ucasm.py tests/cases/dependent_alu_plain.uc -o tests/cases/dependent_alu_plain.hex

entry:          br !hit, miss

# Words that read slot fields and older results only
                add snd_una, ack, len
                xor snd_wnd, window, handle
                sub hold_start, seq, id0
                add seg_count, seg_count, 1
                or drop_count, id1, flags
                andn rcv_wnd, id2, len
                xor last_time, rcv_nxt, id1
                add s1, snd_una, seq
                sub s2, hold_start, window
                xor s3, drop_count, ack
                add s0, s1, s2

# The result goes out in the descriptor's rcv_nxt
                xor rcv_nxt, s0, s3
                finish deliver

miss:           br parity, parity_error
                finish miss

parity_error:   finish parity
