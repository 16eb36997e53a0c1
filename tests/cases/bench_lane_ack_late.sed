s/^  assign read_now = read_waiting \& ~write_now;/  logic read_late;\n\n  assign read_now = read_waiting \& ~write_now;/
s/^      ack <= 1'b0;/      ack <= 1'b0;\n      read_late <= 1'b0;/
s/^      ack <= read_returning;/      read_late <= read_returning;\n      ack <= read_late;/
