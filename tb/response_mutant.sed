# Present the loop context in every cycle
/^ *cmd_context <= (stage2 \&\& cmd_done_next) ? p1_ctx : '0;$/s/(stage2 \&\& cmd_done_next) ? p1_ctx : '0/p1_ctx/
