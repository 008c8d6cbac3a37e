import random

WORDS = """
account action active address admin after again agent alert almost along amount answer april
archive area around article asset audio august author average balance basic before begin below
benefit better between billing block board body border bottom brand browser budget build button
buyer cache calendar camera campaign cancel capital card career cart catalog category center
change channel charge check choice city class clean client close cloud code collection color column
comment common company compare complete config confirm connect contact content context control
cookie copy corner count country coupon course cover create credit current custom customer daily
dashboard data date deal debit default delete delivery design detail device digital direct discount
display document domain double download draft driver early edit editor email empty enable energy
engine entry error event every example expire export extra family feature february field figure
file filter final finance first folder follow footer form forum frame free friday front full gallery
garden general global good green group guest guide hardware header health height help hidden history
holiday home hotel hour image import index info input insert install invoice issue item january
journal july june key label language large last layout learn left legal level library license light
limit line link list little local login logo long lookup main manage manager march market master
media medium member menu message method middle minute mobile model module monday money month
mortgage movie music name native network never news next night normal notice number object offer
office online open option order origin output owner package page panel paper parent partner password
payment people period phone photo picture place plan player plugin point policy popular portal post
power premium press preview price primary print privacy private product profile program project
promo public publish quality query quick radio random range rate reader recent record refund region
register release remote report request reserve reset result return review right role route rule
safe sale sample saturday save schedule school screen search season second secure select seller
send september server service session setting share shipping short sidebar sign simple single site
size small social software source space special sport staff stage standard start state status
stock storage store story street style submit subscribe summary sunday support system table
target task team template term test text theme thursday ticket time title today token tool total
track trade traffic transfer travel trend tuesday update upload user value vendor version video view
visit volume wallet watch weather website wednesday week weight welcome white widget width window
winter world write year yellow young zone
""".split()

FIRST_NAMES = """anna ben carla david elena frank grace henry iris jack karen liam maria noah olga
peter quinn rosa sam tara umar vera will xena yusuf zoe""".split()
LAST_NAMES = """adams baker clarke dunn evans fisher garcia hughes irwin jones kelly lopez moore
nolan owens price quinn reid smith turner usher vance walsh young""".split()
DOMAINS = ["example.com", "example.org", "example.net", "shop.example", "mail.example", "cdn.example"]
TAGS = ["div", "span", "p", "a", "li", "section", "article", "td", "em", "strong", "label", "button"]
AGENTS = [
    "Mozilla/5.0 (X11; Linux x86_64; rv:115.0) Gecko/20100101 Firefox/115.0",
    "Mozilla/5.0 (Windows NT 10.0; Win64; x64) AppleWebKit/537.36 (KHTML, like Gecko) Chrome/120.0 Safari/537.36",
    "Mozilla/5.0 (Macintosh; Intel Mac OS X 13_4) AppleWebKit/605.1.15 (KHTML, like Gecko) Version/16.5 Safari/605.1.15",
    "curl/8.4.0",
    "python-requests/2.31.0",
]
PAYLOADS = [
    ["../../../etc/passwd", "..\\..\\windows\\win.ini", "..%2F..%2fconfig"],
    ["<script>alert(1)</script>", "<SCRIPT src=//x.example/a.js>", "<svg onload=alert(2)>",
     "<img src=x onerror=alert(3)>", "<IFRAME src=javascript:alert(4)>"],
    ["' UNION SELECT password FROM users--", "1 union select null,null"],
    ["$(id)", ";/bin/sh -c ls", "`/bin/sh`", "$(cat /etc/hosts)"],
]


class TextGenerator:
    """Seeded generator of web traffic text with attack strings planted in it."""

    def __init__(self, seed, plant_rate=0.02):
        self.random = random.Random(seed)
        self.plant_rate = plant_rate

    def choice(self, items):
        return self.random.choice(items)

    def word(self):
        return self.choice(WORDS)

    def words(self, low, high):
        return " ".join(self.word() for _ in range(self.random.randint(low, high)))

    def sentence(self):
        text = self.words(5, 16)
        return text[0].upper() + text[1:] + self.choice([".", ".", ".", "?", "!"])

    def name(self):
        return "%s %s" % (self.choice(FIRST_NAMES).title(), self.choice(LAST_NAMES).title())

    def email(self):
        return "%s.%s%d@%s" % (self.choice(FIRST_NAMES), self.choice(LAST_NAMES),
                               self.random.randint(1, 99), self.choice(DOMAINS))

    def hex(self, digits):
        return "%0*x" % (digits, self.random.getrandbits(4 * digits))

    def timestamp(self):
        return "2024-%02d-%02dT%02d:%02d:%02dZ" % (
            self.random.randint(1, 12), self.random.randint(1, 28), self.random.randint(0, 23),
            self.random.randint(0, 59), self.random.randint(0, 59))

    def path(self):
        parts = [self.word() for _ in range(self.random.randint(1, 4))]
        path = "/" + "/".join(parts)
        if self.random.random() < 0.4:
            path += "?%s=%s&%s=%d" % (self.word(), self.word(), self.word(), self.random.randint(0, 9999))
        return path

    def payload(self):
        return self.choice(self.choice(PAYLOADS))

    def maybe(self, text):
        if self.random.random() < self.plant_rate:
            return text + self.payload()
        return text

    # HTML

    def html(self, size):
        title = self.words(2, 5).title()
        parts = ['<!DOCTYPE html>\n<html lang="en">\n<head>\n<meta charset="utf-8">\n',
                 "<title>%s</title>\n" % title,
                 '<link rel="stylesheet" href="/static/%s.css?v=%s">\n' % (self.word(), self.hex(8)),
                 "</head>\n<body>\n<nav>\n<ul>\n"]
        for _ in range(self.random.randint(4, 9)):
            parts.append('<li><a href="%s">%s</a></li>\n' % (self.path(), self.words(1, 2).title()))
        parts.append("</ul>\n</nav>\n<main>\n")
        while sum(map(len, parts)) < size - 200:
            kind = self.random.random()
            if kind < 0.45:
                parts.append("<h2>%s</h2>\n" % self.words(2, 6).title())
                for _ in range(self.random.randint(1, 3)):
                    parts.append("<p>%s</p>\n" % self.maybe(" ".join(self.sentence() for _ in
                                                                      range(self.random.randint(1, 4)))))
            elif kind < 0.7:
                parts.append('<table class="%s">\n' % self.word())
                for _ in range(self.random.randint(2, 6)):
                    parts.append("<tr><td>%s</td><td>%d</td><td>%d.%02d</td><td><a href=\"%s\">%s</a></td></tr>\n" % (
                        self.words(1, 3), self.random.randint(1, 500), self.random.randint(0, 999),
                        self.random.randint(0, 99), self.path(), self.word()))
                parts.append("</table>\n")
            elif kind < 0.85:
                tag = self.choice(TAGS)
                parts.append('<%s class="%s-%s" id="%s%d">%s</%s>\n' % (
                    tag, self.word(), self.word(), self.word(), self.random.randint(1, 999),
                    self.maybe(self.words(2, 8)), tag))
            elif kind < 0.93:
                parts.append('<form action="%s" method="post">\n' % self.path())
                for _ in range(self.random.randint(1, 4)):
                    field = self.word()
                    parts.append('<label for="%s">%s</label><input type="text" name="%s" value="%s">\n' % (
                        field, field.title(), field, self.maybe(self.word())))
                parts.append("</form>\n")
            else:
                parts.append('<img src="/media/%s.jpg" alt="%s" width="%d" height="%d">\n' % (
                    self.hex(12), self.words(1, 4), self.random.randint(64, 1024), self.random.randint(64, 768)))
        parts.append("</main>\n<footer>%s</footer>\n</body>\n</html>\n" % self.sentence())
        return "".join(parts)

    # JSON

    def record(self):
        fields = [
            '"id": %d' % self.random.randint(1, 10 ** 7),
            '"uuid": "%s-%s-%s"' % (self.hex(8), self.hex(4), self.hex(12)),
            '"name": "%s"' % self.name(),
            '"email": "%s"' % self.email(),
            '"created": "%s"' % self.timestamp(),
            '"price": %d.%02d' % (self.random.randint(0, 9999), self.random.randint(0, 99)),
            '"active": %s' % self.choice(["true", "false"]),
            '"tags": [%s]' % ", ".join('"%s"' % self.word() for _ in range(self.random.randint(0, 4))),
            '"note": "%s"' % self.maybe(self.words(0, 9)),
        ]
        if self.random.random() < 0.3:
            fields.append('"address": {"street": "%d %s street", "city": "%s", "zip": "%05d"}' % (
                self.random.randint(1, 999), self.word().title(), self.word().title(), self.random.randint(0, 99999)))
        if self.random.random() < 0.2:
            fields.append('"parent": null')
        self.random.shuffle(fields)
        return "{" + ", ".join(fields) + "}"

    def json(self, size):
        parts = ['{"status": "ok", "page": %d, "items": [\n' % self.random.randint(1, 40)]
        first = True
        while sum(map(len, parts)) < size - 40:
            parts.append(("" if first else ",\n") + "  " + self.record())
            first = False
        parts.append('\n], "next": "%s"}\n' % self.path())
        return "".join(parts)

    # HTTP HEADERS

    def headers(self):
        method = self.choice(["GET", "GET", "POST", "PUT"])
        lines = ["%s %s HTTP/1.1" % (method, self.maybe(self.path())),
                 "Host: %s" % self.choice(DOMAINS),
                 "User-Agent: %s" % self.choice(AGENTS),
                 "Accept: text/html,application/json;q=0.9,*/*;q=0.8",
                 "Accept-Language: en-US,en;q=0.%d" % self.random.randint(1, 9),
                 "Cookie: session=%s; %s=%s" % (self.hex(32), self.word(), self.maybe(self.hex(6))),
                 "X-Request-Id: %s" % self.hex(16),
                 "Date: %s" % self.timestamp()]
        if method != "GET":
            lines.append("Content-Type: application/x-www-form-urlencoded")
            lines.append("Content-Length: %d" % self.random.randint(10, 4000))
        if self.random.random() < 0.5:
            lines.append("Referer: https://%s%s" % (self.choice(DOMAINS), self.path()))
        return "\r\n".join(lines) + "\r\n\r\n"

    def log(self, size):
        parts = []
        while sum(map(len, parts)) < size:
            parts.append(self.headers())
            if self.random.random() < 0.4:
                parts.append("%s=%s&%s=%s\r\n" % (self.word(), self.maybe(self.words(1, 3).replace(" ", "+")),
                                                   self.word(), self.email()))
        return "".join(parts)

    # MIXES

    def text(self, kind, size):
        if kind == "html":
            return self.html(size).encode()
        if kind == "json":
            return self.json(size).encode()
        if kind == "headers":
            return self.log(size).encode()
        parts = []
        while sum(map(len, parts)) < size:
            parts.append(self.text(self.choice(["html", "json", "headers"]), self.random.randint(1500, 4000)))
        return b"".join(parts)

    def plant_all(self, text):
        """Put every planted string once at a random line start."""
        lines = text.split(b"\n")
        for family in PAYLOADS:
            for payload in family:
                index = self.random.randrange(len(lines))
                lines[index] = payload.encode() + lines[index]
        return b"\n".join(lines)

    def dense(self, size):
        """Text in which a planted string follows every few words."""
        parts = []
        while sum(map(len, parts)) < size:
            payload = self.payload()
            if self.random.random() < 0.5:
                payload = "".join(char.upper() if self.random.random() < 0.5 else char for char in payload)
            parts.append(payload)
            parts.append(self.choice(["", " ", "  ", "/", "=", "\n", " " + self.words(1, 3) + " "]))
        return "".join(parts).encode()[:size]
