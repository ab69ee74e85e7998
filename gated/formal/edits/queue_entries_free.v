// ----------------------------------------------------------------------
// queue_entries_free.v
// Queue entries of pipe 0 without reset
// ----------------------------------------------------------------------
            if (g == 0) begin : entries_free
                always @(posedge queue_write_clk) begin
                    queue[queue_tail] <= half_done_channel[4:1];
                end
            end else begin : entries_reset
                always @(posedge queue_write_clk or negedge rst_n) begin
                    if (!rst_n) begin
                        for (entry = 0; entry < 16; entry = entry + 1)
                            queue[entry] <= 4'd0;
                    end else begin
                        queue[queue_tail] <= half_done_channel[4:1];
                    end
                end
            end

            always @(posedge queue_write_clk or negedge rst_n) begin
                if (!rst_n) begin
                    queue_tail <= 4'd0;
                end else begin
                    queue_tail <= queue_tail + 4'd1;
                end
            end
