# Present the loop context in every cycle
/^ *cmd_context <= (fire && cmd_done_next) ? p1_ctx : '0;$/s/(fire && cmd_done_next) ? p1_ctx : '0/p1_ctx/
