// Symbol output

module jd_output (
  input  logic        clk,
  input  logic        rst_n,

  // segment to send
  input  logic        start,
  input  logic [8:0]  base,
  input  logic [5:0]  first_index,
  input  logic [2:0]  symbol_count,
  input  logic [15:0] code_mask,
  output logic        busy,

  // solution memory reads
  output logic        read,
  input  logic        read_grant,
  output logic [8:0]  read_address,
  input  logic [63:0] read_data,

  // symbol port
  output logic        sym_valid,
  input  logic        sym_ready,
  output logic [15:0] sym_re,
  output logic [15:0] sym_im,
  output logic [3:0]  sym_code,
  output logic [5:0]  sym_index
);

  localparam int DEPTH = 4;

  logic        active;
  logic [2:0]  symbol;
  logic [3:0]  code;
  logic [2:0]  in_flight;
  localparam int LATENCY = 4;

  logic [2:0]  stored;
  logic [9:0]  request_tag [LATENCY];
  logic [LATENCY-1:0] request_valid;
  logic        request;

  // Read the next active code while the queue has room
  assign read = active && code_mask[code] && ((in_flight + stored) < 3'(DEPTH));
  assign request = read & read_grant;
  assign read_address = base + {2'd0, symbol, code};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      active <= 1'b0;
      symbol <= 3'd0;
      code <= 4'd0;
    end else if (start) begin
      active <= 1'b1;
      symbol <= 3'd0;
      code <= 4'd0;
    end else if (active && (request || !code_mask[code])) begin
      code <= code + 4'd1;
      if (code == 4'd15) begin
        symbol <= symbol + 3'd1;
        if (symbol == symbol_count - 3'd1) begin
          active <= 1'b0;
        end
      end
    end
  end

  // Track reads in flight with their code and index
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      request_valid <= '0;
    end else begin
      request_valid <= {request_valid[LATENCY-2:0], request};
    end
  end

  always_ff @(posedge clk) begin
    request_tag[0] <= {code, first_index + 6'(symbol)};
    for (int d = 1; d < LATENCY; d++) begin
      request_tag[d] <= request_tag[d - 1];
    end
  end

  always_comb begin
    in_flight = 3'd0;
    for (int d = 0; d < LATENCY; d++) begin
      in_flight = in_flight + 3'(request_valid[d]);
    end
  end

  // Queue of symbols for the port
  logic [41:0] queue [DEPTH];
  logic [1:0]  head;
  logic [1:0]  tail;
  logic        load;
  logic        push;

  assign push = request_valid[LATENCY-1];
  assign load = (stored != 3'd0) && (!sym_valid || sym_ready);

  always_ff @(posedge clk) begin
    if (push) begin
      queue[tail] <= {request_tag[LATENCY-1], read_data[31:0]};
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      head <= 2'd0;
      tail <= 2'd0;
      stored <= 3'd0;
    end else begin
      if (push) begin
        tail <= tail + 2'd1;
      end
      if (load) begin
        head <= head + 2'd1;
      end
      stored <= stored + 3'(push) - 3'(load);
    end
  end

  // Output register stage
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sym_valid <= 1'b0;
    end else if (load) begin
      sym_valid <= 1'b1;
    end else if (sym_ready) begin
      sym_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (load) begin
      {sym_code, sym_index, sym_im, sym_re} <= queue[head];
    end
  end

  assign busy = active | (request_valid != '0) | (stored != 3'd0) | sym_valid;

endmodule
