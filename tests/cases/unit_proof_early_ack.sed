# Acknowledge a read a cycle early
s/ack <= read_returning;/ack <= read_now;/
