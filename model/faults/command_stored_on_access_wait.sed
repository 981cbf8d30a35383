# expect: COMMAND write completed without pslverr was not stored
s/^  stored := transfer_allowed & !transfer_wait;$/  stored := transfer_allowed \& !wait_view;/
