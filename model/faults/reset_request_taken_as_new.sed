# expect: command run after its end was reported
s/^  return core_active() & seq_state = SEQ_IDLE & !core_wait & /  return core_active() \& seq_state = SEQ_IDLE \& /
