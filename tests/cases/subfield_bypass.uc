# Sub-fields read right after their write, loaded by the testbench's microcode run
#
# Each case writes id0 + id1 into one sub-field and moves that field into rcv_nxt one
# or two words later, where only the bypass can supply it. The read must give the field
# as the write left it (the low bits of the sum, zero-extended), so the descriptor's
# rcv_nxt shows what the bypass forwarded. The header flags pick the case: SYN, RST and
# ACK give the field's number (1, 2 and 4) and FIN the second distance.
# subfield_bypass.hex is generated from this file:
#   python3 ucode/ucasm.py tests/cases/subfield_bypass.uc -o tests/cases/subfield_bypass.hex

entry:          br !hit, miss
                br ack, ack_set
                br rst, rst_set
                br syn, syn_set
                br fin, seg_count_2
seg_count_1:    add seg_count, id0, id1
                mov rcv_nxt, seg_count
                finish deliver
seg_count_2:    add seg_count, id0, id1
                mov s0, id2
                mov rcv_nxt, seg_count
                finish deliver

# SYN: drop_count
syn_set:        br fin, drop_count_2
drop_count_1:   add drop_count, id0, id1
                mov rcv_nxt, drop_count
                finish deliver
drop_count_2:   add drop_count, id0, id1
                mov s0, id2
                mov rcv_nxt, drop_count
                finish deliver

# RST: rcv_wnd, and with SYN state
rst_set:        br syn, rst_syn_set
                br fin, rcv_wnd_2
rcv_wnd_1:      add rcv_wnd, id0, id1
                mov rcv_nxt, rcv_wnd
                finish deliver
rcv_wnd_2:      add rcv_wnd, id0, id1
                mov s0, id2
                mov rcv_nxt, rcv_wnd
                finish deliver

rst_syn_set:    br fin, state_2
state_1:        add state, id0, id1
                mov rcv_nxt, state
                finish deliver
state_2:        add state, id0, id1
                mov s0, id2
                mov rcv_nxt, state
                finish deliver

# ACK: snd_wnd, hold_len with SYN, hold_valid with RST, ctx_spare with both
ack_set:        br rst, ack_rst_set
                br syn, ack_syn_set
                br fin, snd_wnd_2
snd_wnd_1:      add snd_wnd, id0, id1
                mov rcv_nxt, snd_wnd
                finish deliver
snd_wnd_2:      add snd_wnd, id0, id1
                mov s0, id2
                mov rcv_nxt, snd_wnd
                finish deliver

ack_syn_set:    br fin, hold_len_2
hold_len_1:     add hold_len, id0, id1
                mov rcv_nxt, hold_len
                finish deliver
hold_len_2:     add hold_len, id0, id1
                mov s0, id2
                mov rcv_nxt, hold_len
                finish deliver

ack_rst_set:    br syn, ack_rst_syn
                br fin, hold_valid_2
hold_valid_1:   add hold_valid, id0, id1
                mov rcv_nxt, hold_valid
                finish deliver
hold_valid_2:   add hold_valid, id0, id1
                mov s0, id2
                mov rcv_nxt, hold_valid
                finish deliver

ack_rst_syn:    br fin, ctx_spare_2
ctx_spare_1:    add ctx_spare, id0, id1
                mov rcv_nxt, ctx_spare
                finish deliver
ctx_spare_2:    add ctx_spare, id0, id1
                mov s0, id2
                mov rcv_nxt, ctx_spare
                finish deliver

miss:           br parity, parity_error
                finish miss

parity_error:   finish parity
