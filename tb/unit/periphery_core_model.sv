// Core model for the periphery testbench

// A behavioural stand-in with the ports of the processing core. It follows
// the pairing rules, reads and checks every chip of a slot, and keeps a log
// of the slots that it processed, so the periphery can be tested on its own.
module jd_core (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         enable,
  input  logic         event_valid,
  input  logic         event_dropped,
  input  logic         event_pair,
  output logic         release_valid,
  output logic         release_pair,
  input  logic         descriptor_pending,
  input  logic [15:0]  descriptor_code_mask,
  input  logic [15:0]  descriptor_modulation_mask,
  input  logic [15:0]  descriptor_scramble,
  input  logic [15:0]  descriptor_noise,
  input  logic [14:0]  descriptor_midamble_head,
  input  logic [14:0]  descriptor_midamble_tail,
  output logic         descriptor_take,
  input  logic         tap_set_valid,
  input  logic [255:0] tap_set_re,
  input  logic [255:0] tap_set_im,
  output logic         tap_set_take,
  output logic [3:0]   burst_read_enable,
  output logic [8:0]   burst_read_address,
  input  logic [127:0] burst_read_data,
  output logic         sym_valid,
  input  logic         sym_ready,
  output logic [15:0]  sym_re,
  output logic [15:0]  sym_im,
  output logic [3:0]   sym_code,
  output logic [5:0]   sym_index,
  output logic         slot_done,
  output logic         slot_dropped,
  output logic         slot_unassigned,
  output logic         busy
);

  // Settings and results read by the testbench
  int processing_cycles = 200;
  int events_seen;
  int processed [$];
  int chip_errors;
  int tap_errors;
  int protocol_errors;

  // Expected chip of a slot, shared with the sample driver
  function automatic logic [23:0] chip_value(input int id, input int n);
    logic [11:0] i;
    logic [11:0] q;
    i = 12'((id * 131) + (n * 7));
    q = 12'((id * 17) ^ (n * 13));
    return {q, i};
  endfunction

  // Slots waiting for taps or processing, and the tap sets owed
  int   slot_pair [$];
  int   slot_id [$];
  int   slot_taps [$];
  logic tap_use [$];
  int   release_queue [$];

  // Processing state
  logic processing;
  int   current_pair;
  int   current_id;
  int   current_taps;
  int   read_address;
  int   wait_cycles;
  logic [9:0] read_pipe_valid;
  int   read_pipe_address [4];

  // Processed slots as text, cleared once read
  function automatic string take_processed();
    string text;
    text = "";
    foreach (processed[k]) begin
      text = {text, $sformatf(" %0d", processed[k])};
    end
    processed.delete();
    return text;
  endfunction

  // Nothing processing or waiting
  function automatic logic idle();
    return !processing && slot_pair.size() == 0;
  endfunction

  assign sym_valid = 1'b0;
  assign sym_re = '0;
  assign sym_im = '0;
  assign sym_code = '0;
  assign sym_index = '0;
  assign busy = processing;

  // Report drops and unassigned slots in the cycle of their event, as the
  // core does. A drop is reported even while the core is in reset, because
  // the slot event end keeps only the bus reset.
  assign slot_dropped = event_valid && event_dropped;
  assign slot_unassigned = event_valid && !event_dropped && enable && !(descriptor_pending && !descriptor_take);

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      release_valid <= 1'b0;
      release_pair <= 1'b0;
      descriptor_take <= 1'b0;
      tap_set_take <= 1'b0;
      burst_read_enable <= '0;
      burst_read_address <= '0;
      slot_done <= 1'b0;
      processing <= 1'b0;
      read_pipe_valid <= '0;
      read_address = 432;
      slot_pair.delete();
      slot_id.delete();
      slot_taps.delete();
      tap_use.delete();
      release_queue.delete();
    end else begin
      release_valid <= 1'b0;
      descriptor_take <= 1'b0;
      tap_set_take <= 1'b0;
      burst_read_enable <= '0;
      slot_done <= 1'b0;

      // Slot events
      if (event_valid) begin
        events_seen++;
        if (!enable) begin
          if (!event_dropped) begin
            release_queue.push_back(int'(event_pair));
          end
          if (descriptor_pending && !descriptor_take) begin
            descriptor_take <= 1'b1;
          end
        end else if (event_dropped) begin
          if (descriptor_pending && !descriptor_take) begin
            descriptor_take <= 1'b1;
            tap_use.push_back(1'b0);
          end
        end else if (descriptor_pending && !descriptor_take) begin
          descriptor_take <= 1'b1;
          slot_pair.push_back(int'(event_pair));
          slot_id.push_back(int'(descriptor_noise));
          slot_taps.push_back(-1);
          tap_use.push_back(1'b1);
        end else begin
          release_queue.push_back(int'(event_pair));
        end
      end else if (!enable && descriptor_pending && !descriptor_take) begin
        descriptor_take <= 1'b1;
      end

      // Discard what waits while disabled
      if (!enable) begin
        while (slot_pair.size() > 0) begin
          release_queue.push_back(slot_pair.pop_front());
          void'(slot_id.pop_front());
          void'(slot_taps.pop_front());
        end
        tap_use.delete();
      end

      // Tap sets in order, one per assigned or dropped-with-descriptor slot
      if (tap_set_valid && !tap_set_take) begin
        if (!enable) begin
          tap_set_take <= 1'b1;
        end else if (tap_use.size() > 0) begin
          tap_set_take <= 1'b1;
          if (tap_use.pop_front()) begin
            for (int k = 0; k < slot_taps.size(); k++) begin
              if (slot_taps[k] < 0) begin
                slot_taps[k] = int'(tap_set_re[15:0]);
                for (int l = 0; l < 16; l++) begin
                  if (tap_set_re[16*l +: 16] != 16'(slot_taps[k] + l) || tap_set_im[16*l +: 16] != ~16'(slot_taps[k] + l)) begin
                    tap_errors++;
                  end
                end
                break;
              end
            end
          end
        end
      end

      // Start a slot whose taps are in
      if (!processing && enable && slot_pair.size() > 0 && slot_taps[0] >= 0) begin
        processing <= 1'b1;
        current_pair = slot_pair.pop_front();
        current_id = slot_id.pop_front();
        current_taps = slot_taps.pop_front();
        if (current_taps != current_id * 16) begin
          tap_errors++;
          $display("ERROR %0t: slot %0d started with the taps of slot %0d", $time, current_id, current_taps / 16);
        end
        read_address = 0;
        wait_cycles = 0;
      end

      // Read both banks of the pair, and check the data two cycles later
      read_pipe_valid <= {read_pipe_valid[8:0], processing && read_address < 432};
      read_pipe_address[0] <= read_address;
      for (int k = 1; k < 4; k++) begin
        read_pipe_address[k] <= read_pipe_address[k - 1];
      end
      if (processing && read_address < 432) begin
        burst_read_enable[2 * current_pair] <= 1'b1;
        burst_read_enable[2 * current_pair + 1] <= 1'b1;
        burst_read_address <= 9'(read_address);
        read_address++;
      end
      if (read_pipe_valid[2]) begin
        for (int m = 0; m < 2; m++) begin
          if (burst_read_data[32 * (2 * current_pair + m) +: 32] !== {8'b0, chip_value(current_id, 2 * read_pipe_address[2] + m)}) begin
            chip_errors++;
            if (chip_errors < 5) begin
              $display("ERROR %0t: slot %0d chip %0d read %h, expected %h", $time, current_id, 2 * read_pipe_address[2] + m,
                       burst_read_data[32 * (2 * current_pair + m) +: 32], {8'b0, chip_value(current_id, 2 * read_pipe_address[2] + m)});
            end
          end
        end
      end

      // Finish after the reads and the processing time
      if (processing && read_address >= 432) begin
        wait_cycles++;
        if (wait_cycles == processing_cycles) begin
          processing <= 1'b0;
          slot_done <= 1'b1;
          release_queue.push_back(current_pair);
          processed.push_back(current_id);
        end
      end

      // One release a cycle
      if (release_queue.size() > 0) begin
        release_valid <= 1'b1;
        release_pair <= 1'(release_queue.pop_front());
      end
    end
  end

  // Pulses and takes keep their rules
  always @(posedge clk) begin
    if (rst_n && descriptor_take && !descriptor_pending) begin
      protocol_errors++;
      $display("ERROR %0t: descriptor taken while none pending", $time);
    end
    if (rst_n && tap_set_take && !tap_set_valid) begin
      protocol_errors++;
      $display("ERROR %0t: tap set taken while none valid", $time);
    end
  end

endmodule
