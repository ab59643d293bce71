set gating_slack_min 100.0
