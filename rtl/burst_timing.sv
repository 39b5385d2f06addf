// Stripe, burst and frame timing of one channel, turned into frame and LPOS records.
module burst_timing (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        channel_enable,
  input  logic        scan_en,
  input  logic        channel_id,
  input  logic        cfg_freeze,

  // DECISIONS
  input  logic        det_valid,
  input  logic        det_bit,
  input  logic [15:0] det_index,

  // FRAME BUFFER
  input  logic        fc_valid,
  input  logic [11:0] fc_seq,
  input  logic        fc_invalid,
  input  logic [25:0] fc_period,
  input  logic [10:0] fc_length,
  input  logic        fc_stored,
  input  logic        fc_buffer,
  input  logic        buffer_reused,
  input  logic        buffer_reused_id,
  input  logic        rv_grant,
  input  logic        rv_rdata_valid,
  input  logic [31:0] rv_rdata,
  output logic        fs_valid,
  output logic [15:0] fs_index,
  output logic [11:0] fs_seq,
  output logic        rv_req,
  output logic        rv_buffer,
  output logic [8:0]  rv_addr,

  // RECORDS
  output logic        rec_valid,
  output logic [63:0] rec_data,
  output logic [11:0] last_seq
);

  localparam logic [5:0]  BURST_GAP_LAST = 6'd39;        // a burst ends 40 samples after its last stripe
  localparam logic [15:0] FRAME_LEAD = 16'd64;
  localparam logic [15:0] DECISION_DELAY = 16'd2;
  localparam logic [12:0] PPM_SPACING = 13'd80;
  localparam logic [9:0]  OFFSET_LAST = 10'd1022;           // highest j whose neighbours are stored
  localparam logic [15:0] SPACING_SHORTEST = 16'd959;
  localparam logic [15:0] SPACING_LONGEST = 16'd961;
  localparam int          SLOTS = 6;                        // timing stripes A0 A2 B0 B2 C0 C2

  // CLOCK GATES
  // The results bank (rec_data) has its own gate from the ungated clock, with the channel enable folded
  // into its enable, so no flop sits behind two gates.
  logic datapath_clk;
  logic results_clk;
  logic record_load;

  clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (channel_enable),
    .test_enable (scan_en),
    .gated_clk   (datapath_clk)
  );

  clock_gate u_results_gate (
    .clk         (clk),
    .enable      (channel_enable & record_load),
    .test_enable (scan_en),
    .gated_clk   (results_clk)
  );

  // DECISION DELAY
  // Each decision is processed when the decision two indices later arrives, so a boundary is reported
  // only once the equalized stream has passed the previous frame start. The close report of a frame then
  // always reads its summary before the next boundary can replace it, even when boundaries lie only 47
  // samples apart.
  logic [1:0]  decision_history;                  // bits of indices i-1 and i-2
  logic        previous_bit;                      // bit of index i-3
  logic        stripe;

  assign stripe = det_valid & decision_history[1] & ~previous_bit;

  always_ff @(posedge datapath_clk or negedge rst_n) begin
    if (!rst_n) begin
      decision_history <= '0;
      previous_bit <= 1'b0;
    end else if (det_valid) begin
      decision_history <= {decision_history[0], det_bit};
      previous_bit <= decision_history[1];
    end
  end

  // BURSTS
  logic       burst_open;
  logic [5:0] burst_age;                          // samples since the last stripe
  logic [2:0] burst_size;                         // held at 7
  logic       last_burst_four;
  logic       burst_end;
  logic       burst_four;
  logic       burst_five;
  logic       boundary;

  assign burst_end = det_valid & burst_open & ~stripe & (burst_age == BURST_GAP_LAST);
  assign burst_four = burst_size == 3'd4;
  assign burst_five = burst_size == 3'd5;
  assign boundary = burst_end & burst_four & last_burst_four;

  always_ff @(posedge datapath_clk or negedge rst_n) begin
    if (!rst_n) begin
      burst_open <= 1'b0;
      burst_age <= '0;
      burst_size <= '0;
      last_burst_four <= 1'b0;
    end else if (stripe) begin
      burst_open <= 1'b1;
      burst_age <= '0;
      if (!burst_open) begin
        burst_size <= 3'd1;
      end else if (burst_size != 3'd7) begin
        burst_size <= burst_size + 3'd1;
      end
    end else if (burst_end) begin
      burst_open <= 1'b0;
      last_burst_four <= burst_four;
    end else if (det_valid && burst_open) begin
      burst_age <= burst_age + 6'd1;
    end
  end

  // FRAME COLLECTION
  // Stripe k of a frame is A0 to A4 for k = 0 to 4, B0 to B4 for 5 to 9 and C0 to C3 for 10 to 13 when
  // the format is correct. Sums are kept of local indices j, which fit because a correct frame spans
  // less than 1024 samples. The frame base is F + 2, so that j = det_index - frame_base for the decision
  // being processed.
  logic [15:0]      frame_base;
  logic [11:0]      next_seq;
  logic [4:0]       stripe_number;                // held at 31
  logic [2:0]       burst_number;                 // held at 7
  logic             leading_fives;
  logic [12:0]      ppm_sum;                      // (A1-A0) + (A3-A2) + (B1-B0) + (B3-B2)
  logic [11:0]      ab_sum;                       // (B0-A0) + (B2-A2)
  logic [11:0]      ac_sum;                       // (C0-A0) + (C2-A2)
  logic [9:0]       stripe_offset [SLOTS];
  logic             offsets_in_range;
  logic [15:0]      offset;
  logic             offset_in_range;
  logic             ppm_add;
  logic             ppm_subtract;
  logic             ab_add;
  logic             ac_add;
  logic             a_timing;
  logic [SLOTS-1:0] slot_hit;

  assign offset = det_index - frame_base;
  assign offset_in_range = (offset != 16'd0) & (offset <= {6'd0, OFFSET_LAST});

  always_comb begin
    ppm_add = 1'b0;
    ppm_subtract = 1'b0;
    ab_add = 1'b0;
    ac_add = 1'b0;
    a_timing = 1'b0;
    slot_hit = '0;
    case (stripe_number)
      5'd0: begin
        ppm_subtract = 1'b1;
        a_timing = 1'b1;
        slot_hit[0] = 1'b1;
      end
      5'd1: ppm_add = 1'b1;
      5'd2: begin
        ppm_subtract = 1'b1;
        a_timing = 1'b1;
        slot_hit[1] = 1'b1;
      end
      5'd3: ppm_add = 1'b1;
      5'd5: begin
        ppm_subtract = 1'b1;
        ab_add = 1'b1;
        slot_hit[2] = 1'b1;
      end
      5'd6: ppm_add = 1'b1;
      5'd7: begin
        ppm_subtract = 1'b1;
        ab_add = 1'b1;
        slot_hit[3] = 1'b1;
      end
      5'd8: ppm_add = 1'b1;
      5'd10: begin
        ac_add = 1'b1;
        slot_hit[4] = 1'b1;
      end
      5'd12: begin
        ac_add = 1'b1;
        slot_hit[5] = 1'b1;
      end
      default: begin
      end
    endcase
  end

  always_ff @(posedge datapath_clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_base <= '0;
      next_seq <= '0;
      stripe_number <= '0;
      burst_number <= '0;
      leading_fives <= 1'b0;
      ppm_sum <= '0;
      ab_sum <= '0;
      ac_sum <= '0;
      offsets_in_range <= 1'b1;
      for (int slot = 0; slot < SLOTS; slot++) begin
        stripe_offset[slot] <= '0;
      end
    end else if (boundary) begin
      frame_base <= det_index + FRAME_LEAD;
      next_seq <= next_seq + 12'd1;
      stripe_number <= '0;
      burst_number <= '0;
      leading_fives <= 1'b0;
      ppm_sum <= '0;
      ab_sum <= '0;
      ac_sum <= '0;
      offsets_in_range <= 1'b1;
    end else if (burst_end) begin
      if (burst_number == 3'd0) begin
        leading_fives <= burst_five;
      end else if (burst_number == 3'd1) begin
        leading_fives <= leading_fives & burst_five;
      end
      if (burst_number != 3'd7) begin
        burst_number <= burst_number + 3'd1;
      end
    end else if (stripe) begin
      if (stripe_number != 5'd31) begin
        stripe_number <= stripe_number + 5'd1;
      end
      if (ppm_add) begin
        ppm_sum <= ppm_sum + offset[12:0];
      end
      if (ppm_subtract) begin
        ppm_sum <= ppm_sum - offset[12:0];
      end
      if (ab_add) begin
        ab_sum <= ab_sum + offset[11:0];
      end
      if (ac_add) begin
        ac_sum <= ac_sum + offset[11:0];
      end
      if (a_timing) begin
        ab_sum <= ab_sum - offset[11:0];
        ac_sum <= ac_sum - offset[11:0];
      end
      if (slot_hit != '0) begin
        offsets_in_range <= offsets_in_range & offset_in_range;
      end
      for (int slot = 0; slot < SLOTS; slot++) begin
        if (slot_hit[slot]) begin
          stripe_offset[slot] <= offset[9:0];
        end
      end
    end
  end

  // FRAME START
  always_ff @(posedge datapath_clk or negedge rst_n) begin
    if (!rst_n) begin
      fs_valid <= 1'b0;
      fs_index <= '0;
      fs_seq <= '0;
    end else begin
      fs_valid <= boundary;
      if (boundary) begin
        fs_index <= det_index + FRAME_LEAD - DECISION_DELAY;
        fs_seq <= next_seq;
      end
    end
  end

  // FIRST-STRIPE SPACING
  // The first stripe of a frame (A0) is not moved by the lateral offset, so the spacing from one frame's
  // first stripe to the next frame's is 960 grid samples within the rounding of the two indices. The
  // record of a frame that is otherwise valid waits for that spacing, which the first stripe after the
  // frame's closing boundary gives.
  logic [15:0] first_index;
  logic [15:0] spacing;
  logic        spacing_ready;
  logic        spacing_inside;

  assign spacing = det_index - first_index;

  always_ff @(posedge datapath_clk or negedge rst_n) begin
    if (!rst_n) begin
      first_index <= '0;
      spacing_ready <= 1'b0;
      spacing_inside <= 1'b0;
    end else if (boundary) begin
      spacing_ready <= 1'b0;
    end else if (stripe && stripe_number == 5'd0) begin
      first_index <= det_index;
      spacing_ready <= 1'b1;
      spacing_inside <= (spacing >= SPACING_SHORTEST) & (spacing <= SPACING_LONGEST);
    end
  end

  // RECORD ENGINE STATE
  typedef enum logic [2:0] {
    IDLE,
    READ_REQUEST,
    READ_WAIT,
    FRACTION,
    POSITION,
    FRAME_RECORD,
    LPOS_RECORD
  } engine_state_t;

  typedef enum logic [1:0] {
    DIVIDE_VELOCITY,
    DIVIDE_FRACTION,
    DIVIDE_POSITION
  } division_kind_t;

  engine_state_t  state;
  division_kind_t division_kind;

  // FRAME SUMMARY
  // The summary of the frame that a boundary ends is written only while the engine is idle, and the job
  // started by the next close report reads it in place. A summary that arrives while the engine is busy
  // is dropped and its frame reported invalid, which needs a frame shorter than the engine's job.
  logic        summary_fresh;
  logic        summary_format;
  logic        summary_ppm;
  logic [11:0] summary_ab;
  logic [11:0] summary_ac;
  logic [9:0]  summary_offset [SLOTS];
  logic        summary_in_range;
  logic        summary_write;

  assign summary_write = boundary & (state == IDLE) & ~fc_valid;

  always_ff @(posedge datapath_clk or negedge rst_n) begin
    if (!rst_n) begin
      summary_format <= 1'b0;
      summary_ppm <= 1'b0;
      summary_ab <= '0;
      summary_ac <= '0;
      summary_in_range <= 1'b0;
      for (int slot = 0; slot < SLOTS; slot++) begin
        summary_offset[slot] <= '0;
      end
    end else if (summary_write) begin
      summary_format <= (burst_number == 3'd3) & leading_fives;
      summary_ppm <= signed'(ppm_sum) > signed'(PPM_SPACING);
      summary_ab <= ab_sum;
      summary_ac <= ac_sum;
      summary_in_range <= offsets_in_range;
      for (int slot = 0; slot < SLOTS; slot++) begin
        summary_offset[slot] <= stripe_offset[slot];
      end
    end
  end

  // DIVIDER
  logic        divider_start;
  logic [35:0] divider_dividend;
  logic [19:0] divider_divisor;
  logic        divider_busy;
  logic        divider_done;
  logic [15:0] divider_quotient;
  logic        divider_free;

  sequential_divider u_divider (
    .clk      (datapath_clk),
    .rst_n    (rst_n),
    .start    (divider_start),
    .dividend (divider_dividend),
    .divisor  (divider_divisor),
    .busy     (divider_busy),
    .done     (divider_done),
    .quotient (divider_quotient)
  );

  assign divider_free = ~divider_busy & ~divider_done;

  // REREAD SAMPLES
  // Word w holds sample 2w in bits 15:0. Samples j-1, j and j+1 lie in words (j-1)>>1 and (j+1)>>1.
  logic [2:0]  slot;
  logic        second_word;
  logic [8:0]  read_address;
  logic [1:0]  wait_count;
  logic [15:0] sample_before;
  logic [15:0] sample_centre;
  logic [15:0] sample_after;
  logic        slot_odd;
  logic [9:0]  next_slot_offset;
  logic [8:0]  next_slot_address;

  // The slot never passes 5, but the offsets are read through full cases rather than by index, so that
  // the RTL gives no unknown value for the netlist to match.
  always_comb begin
    case (slot)
      3'd0: slot_odd = summary_offset[0][0];
      3'd1: slot_odd = summary_offset[1][0];
      3'd2: slot_odd = summary_offset[2][0];
      3'd3: slot_odd = summary_offset[3][0];
      3'd4: slot_odd = summary_offset[4][0];
      default: slot_odd = summary_offset[5][0];
    endcase
  end

  always_comb begin
    case (slot)
      3'd0: next_slot_offset = summary_offset[1];
      3'd1: next_slot_offset = summary_offset[2];
      3'd2: next_slot_offset = summary_offset[3];
      3'd3: next_slot_offset = summary_offset[4];
      3'd4: next_slot_offset = summary_offset[5];
      default: next_slot_offset = summary_offset[0];
    endcase
  end
  assign next_slot_address = 9'((next_slot_offset - 10'd1) >> 1);

  // JOB AND LPOS WORD
  logic        job_valid;
  logic        job_refine;
  logic        job_buffer;
  logic [11:0] job_seq;
  logic [15:0] velocity;
  logic [1:0]  holdoff;
  logic [2:0]  pending_count;
  logic [11:0] pending_seq;
  logic        job_start;
  logic        pending_take;
  logic        pending_arrive;
  logic        start_valid;
  logic        start_refine;
  logic        start_velocity;
  logic        reread_active;
  logic        late;
  logic        frame_emit;
  logic        frame_valid;
  logic [13:0] spacing_wait;
  logic        spacing_timeout;
  logic        lpos_emit;
  logic [35:0] lpos_register;
  logic        lpos_collecting;
  logic [4:0]  lpos_count;
  logic [35:0] lpos_shifted;
  logic        lpos_complete;

  // FRACTION
  logic signed [16:0] numerator;
  logic signed [17:0] denominator;
  logic [15:0]        numerator_magnitude;
  logic               fraction_divide;
  logic [7:0]         fraction_magnitude;
  logic signed [10:0] fraction_term;
  logic signed [10:0] ab_fraction;
  logic signed [10:0] ac_fraction;
  logic [2:0]         division_slot;
  logic               division_negative;

  assign numerator = 17'(signed'(sample_after)) - 17'(signed'(sample_before));
  assign denominator = 18'(signed'(sample_before)) + 18'(signed'(sample_centre)) + 18'(signed'(sample_after));
  assign numerator_magnitude = numerator[16] ? 16'(-numerator) : numerator[15:0];
  assign fraction_divide = ~denominator[17] & (denominator != 18'd0) & (numerator != 17'd0);
  assign fraction_magnitude = (divider_quotient >= 16'd128) ? 8'd128 : divider_quotient[7:0];
  assign fraction_term = division_negative ? -11'(fraction_magnitude) : 11'(fraction_magnitude);

  // POSITION
  // In a frame of correct format every B stripe comes at least 41 samples after every A stripe, and C
  // after B, so 0 < NAB < NAC < 2^20. The zero position of a negative interval is never needed.
  logic [19:0] ab_total;
  logic [19:0] ac_total;

  assign ab_total = 20'({summary_ab, 8'd0}) + (job_refine ? 20'(ab_fraction) : 20'd0);
  assign ac_total = 20'({summary_ac, 8'd0}) + (job_refine ? 20'(ac_fraction) : 20'd0);

  assign job_start = fc_valid & (state == IDLE) & (pending_count == 3'd0);
  assign pending_take = (state == IDLE) & (pending_count != 3'd0);
  assign pending_arrive = fc_valid & ~job_start;
  assign start_valid = ~fc_invalid & summary_fresh & summary_format;

  // Freeze is sampled with the close report, because a record counts as made when its frame closes.
  assign start_refine = start_valid & fc_stored & summary_in_range & ~cfg_freeze;
  assign start_velocity = start_valid & (fc_period[25:4] != 22'd0);
  assign reread_active = (state == READ_REQUEST) | (state == READ_WAIT)
                         | ((state == FRACTION) & (slot != 3'd5));
  assign late = buffer_reused & (buffer_reused_id == job_buffer) & reread_active;
  assign spacing_timeout = &spacing_wait;
  assign frame_emit = (state == FRAME_RECORD) & (holdoff == 2'd0) & divider_free
                      & (~job_valid | spacing_ready | spacing_timeout);
  assign frame_valid = job_valid & spacing_ready & spacing_inside;
  assign lpos_emit = (state == LPOS_RECORD) & (holdoff == 2'd0);
  assign record_load = frame_emit | lpos_emit;

  // DIVIDER REQUESTS
  always_comb begin
    divider_start = 1'b0;
    divider_dividend = {5'd0, fc_length, 20'd0};
    divider_divisor = fc_period[23:4];
    if (job_start) begin
      divider_start = start_velocity;
    end else if ((state == FRACTION) && divider_free && !late) begin
      divider_start = fraction_divide;
      divider_dividend = {12'd0, numerator_magnitude, 8'd0};
      divider_divisor = {2'd0, denominator};
    end else if ((state == POSITION) && divider_free) begin
      divider_start = 1'b1;
      divider_dividend = {ab_total, 16'd0};
      divider_divisor = ac_total;
    end
  end

  // RECORD ENGINE
  always_ff @(posedge datapath_clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      summary_fresh <= 1'b0;
      job_valid <= 1'b0;
      job_refine <= 1'b0;
      job_buffer <= 1'b0;
      job_seq <= '0;
      slot <= '0;
      second_word <= 1'b0;
      read_address <= '0;
      wait_count <= '0;
      sample_before <= '0;
      sample_centre <= '0;
      sample_after <= '0;
      division_kind <= DIVIDE_VELOCITY;
      division_slot <= '0;
      division_negative <= 1'b0;
    end else begin
      if (summary_write) begin
        summary_fresh <= 1'b1;
      end else if (boundary || job_start) begin
        summary_fresh <= 1'b0;
      end

      if (divider_start) begin
        division_slot <= slot;
        division_negative <= numerator[16];
      end

      case (state)
        IDLE: begin
          if (pending_take) begin
            job_valid <= 1'b0;
            job_refine <= 1'b0;
            job_seq <= pending_seq;
            state <= FRAME_RECORD;
          end else if (job_start) begin
            job_valid <= start_valid;
            job_refine <= start_refine;
            job_buffer <= fc_buffer;
            job_seq <= fc_seq;
            division_kind <= DIVIDE_VELOCITY;
            slot <= '0;
            second_word <= 1'b0;
            read_address <= 9'((summary_offset[0] - 10'd1) >> 1);
            if (!start_valid) begin
              state <= FRAME_RECORD;
            end else if (start_refine) begin
              state <= READ_REQUEST;
            end else begin
              state <= POSITION;
            end
          end
        end

        READ_REQUEST: begin
          if (late) begin
            job_refine <= 1'b0;
            state <= POSITION;
          end else if (rv_grant) begin
            wait_count <= '0;
            state <= READ_WAIT;
          end
        end

        // A channel disable can swallow the data strobe of a granted read, so the word is asked for
        // again if it has not come three cycles after the grant.
        READ_WAIT: begin
          if (late) begin
            job_refine <= 1'b0;
            state <= POSITION;
          end else if (rv_rdata_valid) begin
            if (!second_word) begin
              if (slot_odd) begin
                sample_before <= rv_rdata[15:0];
                sample_centre <= rv_rdata[31:16];
              end else begin
                sample_before <= rv_rdata[31:16];
              end
              second_word <= 1'b1;
              read_address <= read_address + 9'd1;
              state <= READ_REQUEST;
            end else begin
              if (slot_odd) begin
                sample_after <= rv_rdata[15:0];
              end else begin
                sample_centre <= rv_rdata[15:0];
                sample_after <= rv_rdata[31:16];
              end
              state <= FRACTION;
            end
          end else if (wait_count == 2'd3) begin
            state <= READ_REQUEST;
          end else begin
            wait_count <= wait_count + 2'd1;
          end
        end

        FRACTION: begin
          if (late) begin
            job_refine <= 1'b0;
            state <= POSITION;
          end else if (divider_free) begin
            division_kind <= DIVIDE_FRACTION;
            if (slot == 3'd5) begin
              state <= POSITION;
            end else begin
              slot <= slot + 3'd1;
              second_word <= 1'b0;
              read_address <= next_slot_address;
              state <= READ_REQUEST;
            end
          end
        end

        POSITION: begin
          if (divider_free) begin
            division_kind <= DIVIDE_POSITION;
            state <= FRAME_RECORD;
          end
        end

        FRAME_RECORD: begin
          if (frame_emit) begin
            if (lpos_complete) begin
              state <= LPOS_RECORD;
            end else begin
              state <= IDLE;
            end
          end
        end

        LPOS_RECORD: begin
          if (lpos_emit) begin
            state <= IDLE;
          end
        end

        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // DIVISION RESULTS
  always_ff @(posedge datapath_clk or negedge rst_n) begin
    if (!rst_n) begin
      velocity <= '0;
      ab_fraction <= '0;
      ac_fraction <= '0;
    end else if (job_start) begin
      velocity <= '0;
      ab_fraction <= '0;
      ac_fraction <= '0;
    end else if (divider_done && division_kind == DIVIDE_VELOCITY) begin
      velocity <= divider_quotient;
    end else if (divider_done && division_kind == DIVIDE_FRACTION) begin
      if (division_slot <= 3'd1) begin
        ab_fraction <= ab_fraction - fraction_term;
        ac_fraction <= ac_fraction - fraction_term;
      end else if (division_slot <= 3'd3) begin
        ab_fraction <= ab_fraction + fraction_term;
      end else begin
        ac_fraction <= ac_fraction + fraction_term;
      end
    end
  end

  // SPACING WAIT
  // A record waits at most 16,383 cycles for the next frame's first stripe, and is then made invalid, so
  // that a reader whose samples stop still reports the last frame that it closed.
  always_ff @(posedge datapath_clk or negedge rst_n) begin
    if (!rst_n) begin
      spacing_wait <= '0;
    end else if ((state == FRAME_RECORD) && job_valid && !spacing_ready && !spacing_timeout) begin
      spacing_wait <= spacing_wait + 14'd1;
    end else if (state != FRAME_RECORD) begin
      spacing_wait <= '0;
    end
  end

  // PENDING CLOSE REPORTS
  // A close report that finds the engine busy can only belong to a frame too short to hold a correct
  // format, so only its sequence number is kept and its record is invalid.
  always_ff @(posedge datapath_clk or negedge rst_n) begin
    if (!rst_n) begin
      pending_count <= '0;
      pending_seq <= '0;
    end else begin
      if (pending_arrive && !pending_take) begin
        if (pending_count == 3'd0) begin
          pending_seq <= fc_seq;
        end
        if (pending_count != 3'd7) begin
          pending_count <= pending_count + 3'd1;
        end
      end else if (pending_take && !pending_arrive) begin
        pending_count <= pending_count - 3'd1;
        pending_seq <= pending_seq + 12'd1;
      end else if (pending_take && pending_arrive) begin
        pending_seq <= (pending_count == 3'd1) ? fc_seq : pending_seq + 12'd1;
      end
    end
  end

  // LPOS WORD
  // After a word the search for the next sync goes on over the register as it stands.
  assign lpos_shifted = {lpos_register[34:0], summary_ppm};
  assign lpos_complete = frame_valid & lpos_collecting & (lpos_count == 5'd27);

  always_ff @(posedge datapath_clk or negedge rst_n) begin
    if (!rst_n) begin
      lpos_register <= '0;
      lpos_collecting <= 1'b0;
      lpos_count <= '0;
    end else if (frame_emit) begin
      if (!frame_valid) begin
        lpos_register <= '0;
        lpos_collecting <= 1'b0;
      end else begin
        lpos_register <= lpos_shifted;
        if (!lpos_collecting) begin
          lpos_collecting <= lpos_shifted[7:0] == 8'hFE;
          lpos_count <= '0;
        end else if (lpos_complete) begin
          lpos_collecting <= 1'b0;
        end else begin
          lpos_count <= lpos_count + 5'd1;
        end
      end
    end
  end

  // RECORD OUTPUT
  logic [63:0] frame_word;
  logic [63:0] lpos_word;

  assign lpos_word = {2'b10, channel_id, 5'd0, job_seq, 8'd0, lpos_register};

  always_comb begin
    if (frame_valid) begin
      frame_word = {2'b01, channel_id, 1'b0, ~job_refine, 1'b0, summary_ppm, 1'b0, job_seq, 12'd0,
                    divider_quotient, velocity};
    end else begin
      frame_word = {2'b01, channel_id, 2'b11, 3'd0, job_seq, 44'd0};
    end
  end

  always_ff @(posedge results_clk or negedge rst_n) begin
    if (!rst_n) begin
      rec_data <= '0;
    end else begin
      rec_data <= lpos_emit ? lpos_word : frame_word;
    end
  end

  always_ff @(posedge datapath_clk or negedge rst_n) begin
    if (!rst_n) begin
      rec_valid <= 1'b0;
      holdoff <= '0;
    end else begin
      rec_valid <= record_load;
      if (record_load) begin
        holdoff <= 2'd3;
      end else if (holdoff != 2'd0) begin
        holdoff <= holdoff - 2'd1;
      end
    end
  end

  // The last record carries the sequence number of the last frame record, because an LPOS record takes
  // the number of the frame record just before it.
  assign last_seq = rec_data[55:44];

  // REREAD PORT
  assign rv_req = state == READ_REQUEST;
  assign rv_buffer = job_buffer;
  assign rv_addr = read_address;

endmodule
