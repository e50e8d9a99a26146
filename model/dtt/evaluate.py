"""Truth matching of primitives and segments against generated muons."""

from collections import Counter

POSITION_TOLERANCE = 512    # u


def segment_matches(segment, muon):
    return segment is not None and abs(segment.x_ref - muon.ref(segment.sl)) <= POSITION_TOLERANCE


def efficiency(model, event):
    """Right-crossing efficiency of four-hit superlayer tracks, and false primitives."""
    found = Counter()
    total = Counter()
    for muon in event.muons:
        prims = model.primitives.get(muon.t0, [])
        for sl in range(2):
            if len({h.layer for h in muon.hits[sl]}) != 4:
                continue
            phase = muon.t0 % 2
            total["all"] += 1
            total[phase] += 1
            if any(segment_matches(p.segments[sl], muon) for p in prims):
                found["all"] += 1
                found[phase] += 1

    by_t0 = {}
    for muon in event.muons:
        by_t0.setdefault(muon.t0, []).append(muon)
    false = 0
    sent = 0
    for t0, prims in model.primitives.items():
        for prim in prims:
            sent += 1
            muons = by_t0.get(t0, [])
            if not any(segment_matches(seg, mu) for seg in prim.segments for mu in muons):
                false += 1
    return found, total, false, sent


def false_segment_classes(model, event, window=16):
    """Segments of sent primitives that match no muon of their crossing, by cause."""
    classes = Counter()
    for t0, prims in model.primitives.items():
        for prim in prims:
            for segment in prim.segments:
                if segment is None:
                    continue
                muons = [mu for mu in event.muons if abs(mu.t0 - t0) <= window
                         and abs(mu.ref(segment.sl) - segment.x_ref) <= 4 * POSITION_TOLERANCE]
                if any(mu.t0 == t0 and segment_matches(segment, mu) for mu in muons):
                    continue
                if any(mu.t0 > t0 for mu in muons):
                    classes[f"before a muon, {segment.hits} hits"] += 1
                elif muons:
                    classes[f"after a muon, {segment.hits} hits"] += 1
                else:
                    classes[f"no muon near, {segment.hits} hits"] += 1
    return classes


def loss_classes(model, event):
    """Lost four-hit superlayer tracks, by the first stage that misses them."""
    classes = Counter()
    for muon in event.muons:
        prims = model.primitives.get(muon.t0, [])
        for sl in range(2):
            if len({h.layer for h in muon.hits[sl]}) != 4:
                continue
            if any(segment_matches(p.segments[sl], muon) for p in prims):
                continue
            true_bin = int(muon.ref(sl) // 1024)
            true_slope = min(int((muon.tan + 1) * 2), 3)
            near = [c for c in model.candidates[sl] if c.t0 == muon.t0 and abs(c.bin - true_bin) <= 1]
            segments = [s for s in model.segments[sl] if s.t0 == muon.t0 and segment_matches(s, muon)]
            ghosts = [s for s in model.ghosts if s.sl == sl and s.t0 == muon.t0 and segment_matches(s, muon)]
            if segments:
                classes["segment found, not among the two sent"] += 1
            elif ghosts:
                classes["segment dropped as a ghost"] += 1
            elif not near:
                classes["no candidate within one bin"] += 1
            elif not any(c.span[0] <= true_slope <= c.span[1] for c in near):
                classes["candidate in a neighbouring bin, span misses the slope"] += 1
            else:
                classes["candidate, no passing combination among the first 8"] += 1
    return classes
