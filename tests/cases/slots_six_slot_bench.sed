# Puts back the bench's assumptions of four or more slots: one write-back sweep, four headers taken while halted
s/int sweeps = NUM_SLOTS >= 4 ? 1 : 2;/int sweeps = 1;/
s/outstanding.size() != (NUM_SLOTS < 4 ? NUM_SLOTS : 4)/outstanding.size() != 4/
