// SRAM wrapper check

module periphery_sram_check #(
  parameter int    KIND = 0,
  parameter int    ADDRESS_BITS = 9,
  parameter int    WIDTH = 32,
  parameter real   WRITE_PERIOD = 10.0,
  parameter real   READ_PERIOD = 10.0,
  parameter int    OPERATIONS = 3000,
  parameter string NAME = "sram"
) (
  output logic done,
  output int   errors
);

  logic                    write_clk;
  logic                    read_clk;
  logic                    enable;
  logic                    write;
  logic [ADDRESS_BITS-1:0] address;
  logic [WIDTH-1:0]        write_data;
  logic                    read_enable;
  logic [ADDRESS_BITS-1:0] read_address;
  logic [WIDTH-1:0]        read_data;
  logic [WIDTH-1:0]        model [2**ADDRESS_BITS];
  logic                    written [2**ADDRESS_BITS];
  logic [WIDTH-1:0]        expected [$];
  logic [WIDTH-1:0]        last_value;
  logic                    last_known;
  int                      read_count;
  int                      cycle;
  int                      issue_cycle [$];
  int                      issue_address [$];
  logic                    macro_enable;
  logic [ADDRESS_BITS-1:0] read_at;
  logic                    request_delayed;

  // Clocks
  initial begin
    write_clk = 1'b0;
    forever #(WRITE_PERIOD / 2.0) write_clk = ~write_clk;
  end

  if (KIND == 4) begin : g_two_clocks
    initial begin
      read_clk = 1'b0;
      #(READ_PERIOD / 3.0);
      forever #(READ_PERIOD / 2.0) read_clk = ~read_clk;
    end
  end else begin : g_one_clock
    assign read_clk = write_clk;
  end

  // Device under test
  if (KIND == 0) begin : g_512x64
    jd_sram_512x64 u_dut (.clk(write_clk), .enable(enable), .write(write), .address(address), .write_data(write_data), .read_data(read_data));
    assign macro_enable = u_dut.u_macro.A_MEN;
  end else if (KIND == 1) begin : g_512x32
    jd_sram_512x32 u_dut (.clk(write_clk), .enable(enable), .write(write), .address(address), .write_data(write_data), .read_data(read_data));
    assign macro_enable = u_dut.u_macro.A_MEN;
  end else if (KIND == 2) begin : g_256x32
    jd_sram_256x32 u_dut (.clk(write_clk), .enable(enable), .write(write), .address(address), .write_data(write_data), .read_data(read_data));
    assign macro_enable = u_dut.u_macro.A_MEN;
  end else if (KIND == 3) begin : g_256x64
    jd_sram_256x64 u_dut (.clk(write_clk), .enable(enable), .write(write), .address(address), .write_data(write_data), .read_data(read_data));
    assign macro_enable = u_dut.u_macro.A_MEN;
  end else begin : g_2p_512x32
    jd_sram_2p_512x32 u_dut (
      .write_clk(write_clk), .write_enable(enable), .write_address(address), .write_data(write_data),
      .read_clk(read_clk), .read_enable(read_enable), .read_address(read_address), .read_data(read_data)
    );
    assign macro_enable = u_dut.u_macro.B_MEN;
  end

  // Random word of the wrapper width
  function automatic logic [WIDTH-1:0] random_word();
    logic [63:0] value;
    value = {$urandom(), $urandom()};
    return value[WIDTH-1:0];
  endfunction

  // Read side cycle count and latency check
  // The two-port wrapper takes its read request registered from the core, so it returns a cycle sooner
  localparam int READ_LATENCY = (KIND == 4) ? 2 : 3;

  always @(posedge read_clk) begin
    cycle <= cycle + 1;
  end

  always @(negedge read_clk) begin
    if (issue_cycle.size() > 0 && cycle == issue_cycle[0] + READ_LATENCY) begin
      if (read_data !== expected[0]) begin
        $display("ERROR %s: read of address %0d issued in cycle %0d returned %h in cycle %0d, expected %h", NAME, issue_address[0], issue_cycle[0], read_data, cycle, expected[0]);
        errors++;
      end
      last_value = expected[0];
      last_known = 1'b1;
      void'(expected.pop_front());
      void'(issue_cycle.pop_front());
      void'(issue_address.pop_front());
      read_count++;
    end else if (last_known && read_data !== last_value) begin
      $display("ERROR %s: read data changed to %h in cycle %0d with no read returning, held %h", NAME, read_data, cycle, last_value);
      errors++;
    end

    // Record the read requested in this cycle
    if (KIND == 4 ? read_enable : (enable && !write)) begin
      read_at = (KIND == 4) ? read_address : address;
      expected.push_back(model[read_at]);
      issue_cycle.push_back(cycle);
      issue_address.push_back(int'(read_at));
    end
  end

  // Issue a read on the read side
  task automatic issue_read(input logic [ADDRESS_BITS-1:0] read_at);
    if (KIND == 4) begin
      read_enable <= 1'b1;
      read_address <= read_at;
    end else begin
      enable <= 1'b1;
      write <= 1'b0;
      address <= read_at;
    end
  endtask

  // Stimulus, driven 1 ns after each edge because Verilator can let a flop see a value set at its own edge

  initial begin
    logic [ADDRESS_BITS-1:0] target;
    logic [WIDTH-1:0] data;
    int choice;

    done = 1'b0;
    errors = 0;
    cycle = 0;
    read_count = 0;
    last_known = 1'b0;
    enable = 1'b0;
    write = 1'b0;
    read_enable = 1'b0;
    address = '0;
    read_address = '0;
    write_data = '0;
    for (int n = 0; n < 2**ADDRESS_BITS; n++) begin
      written[n] = 1'b0;
    end

    // Fill every word once
    repeat (3) @(posedge write_clk) #1;
    for (int n = 0; n < 2**ADDRESS_BITS; n++) begin
      data = random_word();
      enable <= 1'b1;
      write <= 1'b1;
      address <= n[ADDRESS_BITS-1:0];
      write_data <= data;
      model[n] = data;
      written[n] = 1'b1;
      @(posedge write_clk) #1;
    end
    enable <= 1'b0;
    write <= 1'b0;
    repeat (4) @(posedge write_clk) #1;
    $display("%s: filled %0d words", NAME, 2**ADDRESS_BITS);

    // Mix reads, writes and idle cycles
    if (KIND != 4) begin
      for (int n = 0; n < OPERATIONS; n++) begin
        choice = $urandom_range(0, 9);
        target = ($urandom_range(0, 3) == 0) ? ADDRESS_BITS'($urandom()) : ADDRESS_BITS'($urandom_range(0, 7));
        if (choice < 4) begin
          issue_read(target);
        end else if (choice < 7) begin
          data = random_word();
          enable <= 1'b1;
          write <= 1'b1;
          address <= target;
          write_data <= data;
          model[target] = data;
        end else begin
          enable <= 1'b0;
          write <= 1'($urandom_range(0, 1));
          address <= ADDRESS_BITS'($urandom());
          write_data <= random_word();
        end
        @(posedge write_clk) #1;
      end
      enable <= 1'b0;
      write <= 1'b0;
    end else begin
      // Write the upper half while reading the lower half
      fork
        begin
          for (int n = 0; n < OPERATIONS / 4; n++) begin
            target = {1'b1, (ADDRESS_BITS-1)'($urandom())};
            data = random_word();
            enable <= 1'($urandom_range(0, 1));
            address <= target;
            write_data <= data;
            @(posedge write_clk) #1;
            if (enable) begin
              model[target] = data;
            end
          end
          enable <= 1'b0;
        end
        begin
          @(posedge read_clk) #1;
          for (int n = 0; n < OPERATIONS; n++) begin
            if ($urandom_range(0, 2) != 0) begin
              issue_read({1'b0, (ADDRESS_BITS-1)'($urandom())});
            end else begin
              read_enable <= 1'b0;
              read_address <= ADDRESS_BITS'($urandom());
            end
            @(posedge read_clk) #1;
          end
          read_enable <= 1'b0;
        end
      join

      // Read back the upper half once the writes have settled
      repeat (12) @(posedge read_clk) #1;
      for (int n = 2**(ADDRESS_BITS-1); n < 2**ADDRESS_BITS; n++) begin
        issue_read(n[ADDRESS_BITS-1:0]);
        @(posedge read_clk) #1;
      end
      read_enable <= 1'b0;
    end

    // Hold the last read data through idle cycles
    repeat (12) @(posedge read_clk) #1;
    if (issue_cycle.size() != 0) begin
      $display("ERROR %s: %0d reads never returned", NAME, issue_cycle.size());
      errors++;
    end
    $display("%s: %0d reads checked, %0d errors", NAME, read_count, errors);
    done = 1'b1;
  end

  // Memory enable low when idle
  // The two-port read request drives the macro pins directly, so its enable follows the request in the same cycle.

  always @(posedge read_clk) begin
    request_delayed <= enable;
  end

  always @(negedge read_clk) begin
    if (KIND == 4) begin
      if (cycle > 2 && macro_enable !== read_enable) begin
        $display("ERROR %s: MEN %b in cycle %0d with read request %b", NAME, macro_enable, cycle, read_enable);
        errors++;
      end
    end else if (cycle > 2 && macro_enable !== request_delayed) begin
      $display("ERROR %s: MEN %b in cycle %0d with request %b one cycle before", NAME, macro_enable, cycle, request_delayed);
      errors++;
    end
  end

endmodule
