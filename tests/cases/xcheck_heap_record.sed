# Give one record of heap level 4 (node 4) a wrong reset value, its lowest
# free-count bit cleared
s/^      if (!rst_n) record <= EMPTY_RECORD;$/      if (!rst_n) record <= (LEVEL == 4 \&\& index == 4) ? EMPTY_RECORD ^ 1 : EMPTY_RECORD;/
