# Group table word taken one cycle after its read, with no access in between
s/^  logic        table_read_data;$/&\n  logic        table_read_late;/
s/^      table_read_data <= 1'b0;$/&\n      table_read_late <= 1'b0;/
s/^      table_read_data <= table_read_wait;$/      table_read_late <= table_read_wait;\n      table_read_data <= table_read_late;/
s/ && !table_read_wait && / \&\& !table_read_wait \&\& !table_read_late \&\& /
