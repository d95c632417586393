// Scan enable stuck high

// Hold scan_en high through the idle run once the block is restarted, so that
// every clock gate stays open and every flop shifts.
initial begin
  #1;
  if (bench.test_name == "idle") begin
    #50000;
    force bench.scan_en = 1'b1;
  end
end
