// array entries that a lane's loader takes each cycle (8 to 32)
localparam ENTRIES_PER_CYCLE = 16;

// lane buffer: a front of registers ahead of 128 beats of SRAM, deep enough
// to cover the SRAM's read while the loader drains ENTRIES_PER_CYCLE / 32
// beats a cycle. The top's credits leave out the head register, so that the
// SRAM fills only when no credit is left.
localparam LANE_FRONT_BEATS = (ENTRIES_PER_CYCLE > 16) ? 6 : 4;
localparam LANE_BUFFER_BEATS = LANE_FRONT_BEATS + 127;

// places in the loader's queue, each a finished word or a window of
// entries, beside a register that holds one delete window. Below 24 entries a
// cycle the queue carries a load's lead over its pair's handover, and above 16
// the loader outruns the port anyway.
localparam LOADER_QUEUE_SLOTS = (ENTRIES_PER_CYCLE > 16) ? 8 : 15;
