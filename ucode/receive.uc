# Receive processing for one segment, run once per slot from word 0
#
# s0 and s1 hold seq + len and seq + len - rcv_nxt from the start. Every finish
# continues at word 0 with the next slot.

# Rules 1 to 7
entry:          br !hit, miss
                mov last_time, time
                add seg_count, seg_count, 1 ; br !open, drop_state
                add s0, seq, len ; br syn, drop_state
                sub s1, s0, rcv_nxt ; br rst, reset
                mov snd_wnd, window ; if ack
                mov snd_una, ack, snd_una ; if ack & positive
                br len_zero, no_data
                br close_wait, drop_state
                cmp seq, rcv_nxt ; br !zero, not_in_order

# Rule 9, in order
                cmp rcv_wnd, len ; br below, drop_window
                add rcv_nxt, rcv_nxt, len ; br hold, absorb
                br fin, fin_check
                finish deliver

fin_check:      br hold, deliver
                br !established, deliver
                add rcv_nxt, rcv_nxt, 1
                mov state, 2
                finish fin

deliver:        finish deliver

absorb:         mov -, rcv_nxt ; absorb absorbed
absorbed:       br fin, fin_check
                finish deliver

# Rule 8, trimmed to start at rcv_nxt with the length in s1
not_in_order:   cmp rcv_nxt, seq ; br !positive, out_of_order
                cmp s1, zero ; br !positive, duplicate
                cmp rcv_wnd, s1 ; br below, drop_window
                add rcv_nxt, rcv_nxt, s1 ; br hold, absorb
                br fin, fin_check
                finish deliver

duplicate:      finish duplicate

# Rule 10
# A seq exactly 2^31 away from rcv_nxt lands here too, and fails the window check.
out_of_order:   cmp rcv_wnd, s1 ; br below, drop_window
                add -, seq, len ; store stored
stored:         br pool_fail, drop_pool
                finish stored

drop_pool:      add drop_count, drop_count, 1
                finish drop_pool

# Rule 6, no payload
no_data:        br !fin, ack_only
                cmp seq, rcv_nxt ; br !zero, ack_only
                br !established, ack_only
                add rcv_nxt, rcv_nxt, 1
                mov state, 2
                finish fin

ack_only:       finish ack_only

# Rule 4
reset:          cmp seq, rcv_nxt ; br !zero, drop_window
                mov state, zero
                mov -, zero ; release reset_done
reset_done:     finish reset

# Drops
drop_state:     add drop_count, drop_count, 1
                finish drop_state

drop_window:    add drop_count, drop_count, 1
                finish drop_window

# Misses
miss:           br parity, parity_error
                finish miss

parity_error:   finish parity
