# Bench tools of the downlink U-plane receiver
