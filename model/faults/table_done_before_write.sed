# expect: core reset loses a table write reported done
/^    put_entry(l, EVENTS + lane\[l\].table_request);$/a\
    lane[l].table_response := true;\
    command_reported[lane[l].table_request] := true;
/^        assert !lane\[l\].table_response "second table response";$/,/^        command_reported\[lane\[l\].buffer\[s\] - EVENTS\] := true;$/d
