// Runs the reference model over a record file and prints every S4 packet.
module model_run;

  import trk_s4_model::*;

  logic [191:0] states [512];
  logic [191:0] next;
  logic         valid;
  logic [127:0] packet;
  logic [127:0] record;
  logic [1:0]   antenna;
  int           file;
  int           fields;
  int           index;
  int           window;
  int unsigned  power;
  int unsigned  phase;
  int unsigned  channel;
  int unsigned  flags;
  int unsigned  epoch;
  int unsigned  ant;
  string        path;

  initial begin
    if (!$value$plusargs("records=%s", path)) begin
      $fatal(1, "no +records= file");
    end
    if (!$value$plusargs("window=%d", window)) begin
      window = 6000;
    end
    foreach (states[k]) begin
      states[k] = '0;
    end
    file = $fopen(path, "r");
    if (file == 0) begin
      $fatal(1, "cannot open %s", path);
    end
    index = 0;
    while (!$feof(file)) begin
      fields = $fscanf(file, "%d %d %d %d %d %d\n", ant, channel, power, phase, flags, epoch);
      if (fields != 6) begin
        break;
      end
      antenna = 2'(ant);
      record = '0;
      record[31:25] = 7'(channel);
      record[7] = flags[0];
      record[5:0] = 6'(epoch);
      record[63:32] = power;
      record[95:64] = phase;
      s4_step(states[{antenna, 7'(channel)}], antenna, record, 16'(window), next, valid, packet);
      states[{antenna, 7'(channel)}] = next;
      if (valid) begin
        $display("RESULT %0d %0d %0d %0d %0d %0d", index, antenna, channel, packet[52:37], packet[127:112],
                 packet[111:96]);
      end
      index++;
    end
    $fclose(file);
    $finish;
  end

endmodule
