s/^  if apb_req then$/  if false then/
