# fails with: SS: the router reads setup
s/("setup_slack_func_SS_ns": )[-0-9.e]+/\10.2/
