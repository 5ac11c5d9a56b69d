s/(port_pending | (port_match & ~head_record_next));/port_pending;/
