# Partition port buffers

# Buffer every input but the clock
# The outputs leave flops directly, which the top's budgets count on.
buffer_ports -inputs -buffer_cell $port_buffer
