s/assign held_bytes = 18'(gathered_held_q) \* 18'(slots_q);/assign held_bytes = '0;/
