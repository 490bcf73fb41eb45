# deliberate test input: a sign-off report without its func FF hold figure
/"hold_slack_func_FF_ns"/d
