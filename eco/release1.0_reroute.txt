# Trial of the ECO stage on release 1.0: a short net routed anew, connections unchanged
net _000003_
